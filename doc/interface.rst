Hornsea-DQC interface specification
===================================

Hornsea-DQC takes rows of base-field columns on one AXI4-Stream, partial quotients on a second, and returns one
extension-field quotient per row on a third. Software configures a pass and loads the alpha powers through APB.
This page gives everything that is visible at the ports and registers. The arithmetic is in the plan
(doc/plan.rst, section Arithmetic) and in the reference model (model/dqc_model_pkg.sv).

Field values
------------

Every field value at a port is a 32-bit word holding a BabyBear element, p = 2^31 - 2^27 + 1 = 0x78000001.
A word at or above p is out of range. The block then sets the error flag of that interface and uses the word
reduced modulo p. An extension element is four such words, limb 0 first, in the least significant bits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Use
   * - ``clk``
     - clock
     - core, 943 ps (1.06 GHz)
   * - ``pclk``
     - clock
     - APB, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - reset, active low
     - core domain; asserted asynchronously, released through a synchronizer
   * - ``presetn``
     - reset, active low
     - APB domain; asserted asynchronously, released through a synchronizer
   * - ``test_mode``, ``scan_en``
     - static
     - 0 in functional use; scan shift holds both at 1
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - scan
     - eight scan chains, used only in test; ``scan_out`` is 0 in functional use

Each reset clears only its own domain.

``rst_n`` low aborts a pass. The register file returns to its reset values, the status and error flags clear, the
three stream handshakes go low (a quotient not yet transferred is lost), and the SRAM contents become undefined,
so the alpha powers must be written again. ``rst_n`` must stay low for at least 40 ns (four ``pclk`` periods)
with both clocks running. That covers the two-stage synchronizers of the core reset in both clock domains and
lets the APB side see the reset before it ends.

``presetn`` low clears only the APB front end. An access in flight is abandoned with no response, and ``pready``
and ``pslverr`` stay low while ``presetn`` is low. ``presetn`` must stay low for at least 30 ns (three ``pclk``
periods) with ``pclk`` running, which lets the core side see the request fall and close the handshake.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_row_tready``, ``s_axis_pq_tready`` and
``m_axis_q_tvalid`` are 0 from the assertion of ``rst_n`` until a pass is started, and ``pready`` is 0 while
``presetn`` is low.

Streams
-------

All three streams are AXI4-Stream on ``clk``. A transfer happens on a rising edge where TVALID and TREADY are both 1.

Row stream
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``s_axis_row_tdata``
     - 64
     - column 2k in bits 31:0 of beat k, column 2k+1 in bits 63:32
   * - ``s_axis_row_tuser``
     - 32
     - the row's domain point x, read on the row's first beat only
   * - ``s_axis_row_tlast``
     - 1
     - set on the last beat of each row
   * - ``s_axis_row_tvalid``, ``s_axis_row_tready``
     - 1
     - handshake

A row of C columns (NUM_COLUMNS) is ceil(C/2) beats. The upper half of the last beat of a row with odd C is
ignored and never range-checked. The block counts beats itself. TLAST set on a beat that is not the last of a
row, or clear on one that is, sets ERROR.ROW_TLAST and changes nothing else. An out-of-range column or x sets
ERROR.ROW_RANGE.

Rows are accepted only while a pass is busy and fewer than NUM_BATCHES x 256 rows of it have been taken.
``s_axis_row_tready`` is 0 at all other times, also from a core reset until the next START. A source that was
stopped by a reset must be restarted before START.

Partial-quotient stream
~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_pq_tdata[127:0]`` carries q_in for one row, limb i in bits 32i+31:32i. Rows come in output order (see
below). TLAST is expected on the last beat of each batch, that is on row 0 of each batch. A misplaced TLAST sets
ERROR.PQ_TLAST, and an out-of-range limb sets ERROR.PQ_RANGE. Beats are accepted only while a pass is busy and
fewer than NUM_BATCHES x 256 partial quotients have been taken.

``s_axis_pq_tready`` is a register output and never depends on ``s_axis_pq_tvalid``. A beat that has been taken
waits in a two-entry buffer and then in the register of the final add until it is added into its quotient, so
the block holds at most three. In a cycle that is not frozen (see Throughput and backpressure), the older beat of
the buffer moves into that register when the register is empty or its value is added in the same cycle. A value
is added in a cycle that is not frozen once the row's inverse term is ready and the output stage holds fewer than
two quotients at the start of the cycle.

BUSY rises two cycles after the core takes the START write, and both input streams open in the cycle after that, or
one cycle later when the pass before it since the last core reset had the same NUM_BATCHES. Both come before the
APB response to START. From then until the pass ends, ``s_axis_pq_tready`` is 1 in a cycle exactly when, at the end
of the cycle before, fewer than NUM_BATCHES x 256 partial quotients of the pass had been taken and the buffer held
at most one beat. A source can therefore rely on two things:

- once ``s_axis_pq_tready`` is 1, it stays 1 until a beat is taken or ``rst_n`` falls;
- it is 1 in every cycle of an open pass that follows a cycle at whose end fewer than NUM_BATCHES x 256 partial
  quotients had been taken and at most one more than the quotients transferred.

Quotient stream
~~~~~~~~~~~~~~~

``m_axis_q_tdata[127:0]`` carries q for one row in the same format, canonical. ``m_axis_q_tlast`` is set on the
last quotient of each batch. Once TVALID is 1, it stays 1 and the data holds until the transfer, as AXI4-Stream
requires. A receiver may hold TREADY low until it sees TVALID.

Order
~~~~~

A pass has NUM_BATCHES batches of 256 rows. Row r of batch b is the (256b + r)-th row on the row stream.
Quotients leave batch by batch in ascending order, and inside a batch in descending row order, row 255 first and
row 0 last. The partial quotients must arrive in the same order. One pass's quotient stream can therefore feed
the next pass's partial-quotient stream.

Throughput and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With all streams ready, a row takes max(2C, 12) cycles of ``clk`` in steady state (N = 3 inverter multipliers).
Only the row rate is specified; the latency from a row to its quotient is not.
An empty input stream stalls only its own side of the pipeline. When ``m_axis_q_tready`` falls while a quotient
waits, the whole pipeline stops on the next cycle, with at most two quotients held at the output. Both inputs
keep their two-entry skid buffers running, so no beat is lost or taken twice at any point of a stall.

The pipeline is frozen in a cycle when ``m_axis_q_tvalid`` is 1 and ``m_axis_q_tready`` was 0 in the cycle
before. STALL_CYCLES counts these cycles for each pass.

Function
--------

For row r of a pass, with columns f_0 .. f_{C-1}, point x and partial quotient q_in, the quotient is

    q = q_in + (sum over j of alpha_j * f_j - S) * (x - z)^-1

in F_p[X]/(X^4 - 11). alpha_j, z and S are extension elements loaded before START. Each f_j and x is a base-field
element, so x - z has limbs (x - z_0, -z_1, -z_2, -z_3).

APB
---

APB4 on ``pclk``. Every access takes wait states while it crosses to the core clock. At the rated clocks, every
access takes at most four ``pclk`` cycles of wait states, and the first access after ``presetn`` at most eight.
``pslverr`` is set with ``pready`` when an access is refused, and a refused access has no effect. A read returns 0
with ``pslverr``.

An access is refused when:

- the core is in reset, or its access phase starts at the first or second ``pclk`` edge after ``rst_n`` rises
  (at the third edge it may be refused too);
- ``paddr[1:0]`` is not 0, or the address is not in the map;
- it writes a read-only register, or writes with ``pstrb`` other than 4'b1111;
- it writes NUM_COLUMNS, NUM_BATCHES, Z, S, CTRL or ALPHA while STATUS.BUSY is 1;
- it writes CTRL.START with an invalid configuration (then ERROR.CONFIG is set too).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44514306
     - identification; bits 7:0 give the revision, which differs by release (below)
   * - 0x004
     - CTRL
     - WO
     - 0
     - bit 0 START; reads return 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - bit 0 ROW_RANGE, bit 1 ROW_TLAST, bit 2 PQ_RANGE, bit 3 PQ_TLAST, bit 4 CONFIG, bit 5 APB_RANGE,
       bit 6 ALPHA_ORDER
   * - 0x010
     - NUM_COLUMNS
     - RW
     - 0
     - bits 7:0, C from 1 to 128
   * - 0x014
     - NUM_BATCHES
     - RW
     - 0
     - bits 15:0, batches of 256 rows in a pass
   * - 0x018
     - ROWS_IN
     - RO
     - 0
     - bits 23:0, rows of this pass whose last beat has been taken
   * - 0x01C
     - QUOTIENTS_OUT
     - RO
     - 0
     - bits 23:0, quotients transferred in this pass
   * - 0x020 to 0x02C
     - Z0 to Z3
     - RW
     - 0
     - limbs of z
   * - 0x030 to 0x03C
     - S0 to S3
     - RW
     - 0
     - limbs of S
   * - 0x040
     - STALL_CYCLES
     - RO
     - 0
     - bits 23:0, cycles of this pass frozen by the quotient stream, saturating
   * - 0x800 to 0xFFC
     - ALPHA
     - WO
     - undefined
     - limb l of alpha_j at 0x800 + 16j + 4l, j from 0 to 127; reads return 0

A written Z, S or ALPHA value at or above p is stored reduced modulo p and sets ERROR.APB_RANGE. Unused register
bits read as 0 and ignore writes.

ALPHA is held in two SRAMs of 64-bit words, limbs 0 and 1 in one and limbs 2 and 3 in the other. A write of limb 0
or limb 2 is staged, and the write of limb 1 (limb 3) stores the word j with the staged limb 0 (limb 2). Software
must write limb 0 and then limb 1 of each alpha_j with no write of another limb 0 between them, and likewise limbs
2 and 3. The staged value is the last limb 0 (limb 2) written, whatever its j. Only alpha_0 .. alpha_{C-1} are read
by a pass.

ERROR.ALPHA_ORDER reports a load that breaks this order. It is set when a write of limb 1 is accepted and no write
of limb 0 has been accepted since the last accepted write of limb 1, or since ``rst_n`` if there was none. Limbs 3
and 2 follow the same rule on their own. The word is still stored as above, and a pass still starts and runs on it.
The flag does not compare the index j of the staged limb with that of the storing write. A load in descending
address order therefore sets it at its first limb 3 and its first limb 1 only where nothing is staged from earlier
writes, and each later word takes the limbs staged for the word above it without setting it again. Only accepted
writes count, so a refused alpha write neither sets the flag nor changes what is staged.

``rst_n`` clears ALPHA_ORDER and the record of staged limbs, so the first limb 1 or limb 3 written after a core
reset sets the flag. The staged values themselves are undefined after ``rst_n``, like the SRAM words. ``presetn``
alone changes neither the flag nor the record of staged limbs, because both are in the core domain.

Writing START with 1 starts a pass when NUM_COLUMNS is from 1 to 128, NUM_BATCHES is not 0, and z_1, z_2 and z_3
are not all 0 (so that x - z is never 0). Otherwise the write is refused and ERROR.CONFIG is set. A START
refused for another reason (busy, partial strobe) leaves ERROR.CONFIG alone. START sets BUSY,
clears DONE, ROWS_IN and QUOTIENTS_OUT, and opens both input streams. The pass ends when the last quotient has been
transferred: BUSY clears and DONE sets.

ERROR flags are sticky. Writing 1 to a flag clears it, at any time. A flag raised in the same cycle as its clear
stays set. A stream error's flag is set by the time DONE reads 1.

STALL_CYCLES counts the ``clk`` cycles of a pass in which the pipeline is frozen (see Throughput and
backpressure). A cycle counts when BUSY is 1, ``m_axis_q_tvalid`` is 1 and ``m_axis_q_tready`` was 0 in the cycle
before. The count stops at 2^24 - 1. An accepted START and ``rst_n`` clear it, and it holds its value after DONE
until the next START. A read while BUSY returns the count of one cycle between the access's request and its
response, never bits of two counts.

ID gives the layout's revision in bits 7:0 and reads 0x44514306 in release 1.4. Revision 01 is release 1.0, which
has no STALL_CYCLES, revision 02 is release 1.1, revision 03 is release 1.2, revision 04 is release 1.3, revision
05 is release 2.0, the 1.2 GHz grade, and revision 06 is release 1.4, the power-recovered 1.06 GHz build. Releases
2.0 and 1.4 have release 1.3's registers. The ID does not depend on the number of inverter multipliers. On revision
01 an access to 0x040 is refused. Before revision 04, ERROR bit 6 reads 0 and ignores writes. Bits 31:8 are fixed
(0x445143). From revision 03 the revision byte is set by wiring: each bit is read from one of two tie cells, so a
metal-only revision of the layout changes it, and a later revision may differ from release 1.2 in the byte alone.
Software should read the whole byte and compare it for equality, not for a range.

Requests that meet
~~~~~~~~~~~~~~~~~~

- APB access and core reset: an access refused by the rules above has no effect. An access whose request the
  core had already taken when ``rst_n`` fell completes either normally or with ``pslverr``; either way the
  reset then clears what it wrote. A read never returns a value mixed from before and after the reset.
- APB access and APB reset: the access is abandoned. A write whose request the core had taken takes effect
  entirely; one that it had not taken has no effect. It never takes effect with another address or data.
  An access that starts in the first cycle after ``presetn`` rises is served normally, after extra wait states.
- Configuration write and START: accesses are served one at a time, in bus order. A configuration write after
  START in bus order is refused while the pass is busy.
- Alpha write and a pass: refused while BUSY is 1, so the pass always reads the alpha powers written before START.
- ERROR clear and a new error in the same cycle: the new error stays set. ALPHA_ORDER is set and cleared only by
  APB writes, which are served one at a time, so its set and its clear never fall in one cycle.
- A stall and an SRAM access: invisible at the ports. Every stall, of any length and at any cycle, leaves the
  quotients bit-exact.
