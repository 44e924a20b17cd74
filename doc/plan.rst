Hornsea-DQC design plan
=======================

Hornsea-DQC computes the DEEP quotient of a STARK trace one row at a time. For row r at domain point x with base
field columns f_j(x), j = 0 .. C-1, it returns

    q = q_in + (sum of alpha_j * f_j(x) - S) * (x - z)^-1

in the quartic extension F_p[X]/(X^4 - 11) of BabyBear. It is one flat ASAP7 hard macro, top module
``hornsea_dqc``, with eight SRAM macros, signed off at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The port-level
behaviour is in doc/interface.rst. This page is the implementation specification.

Arithmetic
----------

p = 2^31 - 2^27 + 1 = 0x78000001. Inside the block a base-field element is 31 bits and always canonical; an
extension element is four limbs, low limb first (``dqc_pkg::ext_t``). 11 is a quadratic non-residue and p = 1
mod 4, so X^4 - 11 is irreducible.

Base-field multiplier
~~~~~~~~~~~~~~~~~~~~~

``dqc_bb_mul`` is a five-stage pipeline (``MUL_LATENCY`` = 5) from its input registers to its output register:

1. the 31 partial products of a * b, compressed to three carry-save rows;
2. their three-input sum, x = a * b, 62 bits;
3. the Barrett estimate qe = floor((x >> 29) * mu >> 35) with mu = floor(2^64 / p) = 0x22222221D, as eleven
   shifted terms compressed to two carry-save rows;
4. the carry out of the low 35 bits and the final add of qe;
5. r = x - qe * p and r - p in parallel, and a select.

qe is never above floor(x / p) and at most one below it, so one conditional subtraction gives a canonical
result. The multiplier takes an input valid and a hold input (the freeze) and gates each stage's registers by
that stage's valid.

Extension product
~~~~~~~~~~~~~~~~~

Every extension product uses two-level Karatsuba: nine base products P0..P8 of the operand expansions
[a0, a1, a0+a1, a2, a3, a2+a3, a0+a2, a1+a3, a0+a1+a2+a3] (likewise for b), then

- r0 = P0 + 11 (P7 - P1 - P4 + P3)
- r1 = P2 - P0 - P1 + 11 (P5 - P3 - P4)
- r2 = P1 + P6 - P0 - P3 + 11 P4
- r3 = P8 - P6 - P7 - P2 + P0 + P1 - P5 + P3 + P4

The recombination takes two register stages: carry-save sums of the positive and negative terms of each limb,
then one add and a reduction modulo p by parallel candidates.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Holds
   * - row ingress
     - ``dqc_row_ingress``
     - skid buffer, beat to column split, range and TLAST checks, point FIFO to the inverter
   * - column combiner
     - ``dqc_column_combiner``
     - two base-field multipliers, the alpha SRAMs, four-limb accumulator, subtract S, row-sum output
   * - batch inverter
     - ``dqc_batch_inverter``
     - frame scheduler, N base-field multipliers with the Karatsuba network, point, prefix and row-sum SRAMs,
       forward and backward chains, ``dqc_ext_inverse``
   * - quotient stage
     - ``dqc_quotient_stage``
     - partial-quotient skid, t buffer, final add, two-entry output skid, AXI4-Stream master
   * - register file and sequencer
     - ``dqc_apb_bridge``, ``dqc_regfile``, ``dqc_pass_sequencer``
     - APB front end in ``pclk``, register file and pass control in ``clk``
   * - stall control
     - ``dqc_stall_ctrl``
     - registered TREADY and the freeze copies

Shared leaves: ``dqc_pkg``, ``dqc_bb_mul``, ``dqc_sram_256x128``, ``dqc_sram_256x32``, ``dqc_sram_128x64``,
``dqc_clock_gate``, ``dqc_sync`` and ``dqc_reset_sync``.

Internal handshakes
~~~~~~~~~~~~~~~~~~~

Every valid/ready pair below transfers on a rising edge where both are 1 and the freeze is 0. Ready and valid
never include the freeze themselves, so that the freeze enters only register and clock-gate enables.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Meaning
   * - ingress
     - combiner
     - ``column_valid``, ``column_ready``, ``column_value``, ``column_last``
     - one canonical column; ``column_last`` on column C-1 of a row
   * - ingress
     - inverter
     - ``point_valid``, ``point_ready``, ``point_x``
     - x of the next row, in row order
   * - combiner
     - inverter
     - ``rowsum_valid``, ``rowsum_ready``, ``rowsum_value``
     - num = sum - S of the next row, in row order; ``rowsum_ready`` is a one-cycle pulse in the row-sum write slot
   * - inverter
     - quotient stage
     - ``t_valid``, ``t_value``
     - t = num * (x - z)^-1 of the next row in output order, held through frozen cycles; no ready
   * - quotient stage
     - inverter
     - ``t_taken``
     - a one-cycle pulse for each t removed from the t buffer; returns one credit
   * - quotient stage
     - stall control
     - ``quot_valid_next``
     - the next state of the output stage's TVALID register
   * - ingress, quotient stage
     - sequencer
     - ``row_accepted``, ``quotient_sent``
     - one-cycle pulses per row taken and per quotient transferred
   * - regfile
     - combiner
     - ``alpha_write``, ``alpha_bank``, ``alpha_address``, ``alpha_data``
     - one 64-bit alpha word, written only while no pass is busy

``pass_start`` is a one-cycle pulse when START is accepted; every unit clears its counters on it.
``pass_active`` is 1 from that pulse until the last quotient has been transferred. ``num_columns``,
``num_batches``, ``point_z`` and ``sum_s`` hold still while ``pass_active`` is 1.

Row ingress
~~~~~~~~~~~

A two-entry skid buffer with a registered TREADY sits outside the freeze. TREADY is 1 only while the pass is
active, fewer than NUM_BATCHES x 256 rows have been accepted, and the buffer has room after the current cycle.
Behind it, the splitter hands out the beat's column 2k and then 2k+1 (only 2k on the last beat of an odd row),
reduced and range-checked, and pushes x into a four-entry point FIFO on the row's first beat. A beat leaves the
skid only when its columns can go and, on a first beat, the point FIFO has room.

Column combiner
~~~~~~~~~~~~~~~

A column takes two cycles. Alpha banks 0 and 1 are read at address j in the column's first cycle. In the first
issue cycle multiplier 0 forms f_j * alpha_j,0 and multiplier 1 f_j * alpha_j,1; in the second, limbs 2 and 3.
Each product is tagged with its limb and with first and last column flags through a shift register of
``MUL_LATENCY`` stages. Four accumulators add the products modulo p; a first-column product loads its
accumulator instead. The last-column products complete the row's sum, which the next stage turns into
num = sum - S and posts in a row-sum register towards the inverter. The next row starts without a gap, so a row
takes 2C cycles. The combiner stalls only when the posted register is still full.

Batch inverter
~~~~~~~~~~~~~~

The inverter works on batches of 256 rows. With d_i = x_i - z, the forward pass forms prefix products, one
extension inversion is done per batch, and the backward pass recovers each d_i^-1 and forms t_i = num_i * d_i^-1.

Each batch is split into two sub-chains, even rows and odd rows. The even prefix is P_i = d_0 d_2 ... d_i, the
odd one P_i = d_1 d_3 ... d_i, so P_i = P_{i-2} d_i with P_{-2} = P_{-1} = 1. ``dqc_ext_inverse`` takes P_254 and
P_255, inverts their product once by tower decomposition (F_p4 to F_p2 to F_p, with the base inverse by Fermat's
exponent p - 2) on its own small multiplier, and returns inv_254 = (P_254 P_255)^-1 P_255 and inv_255 =
(P_254 P_255)^-1 P_254, the inverses of the two sub-chain prefixes. Its latency, under 1,000 cycles, only delays
the start of each backward pass.

Backward row k (255 down to 0) takes inv_k, the inverse of P_k, and forms

- BDINV: d_k^-1 = P_{k-2} inv_k (P_{k-2} from the prefix SRAM, 1 for k < 2);
- BINV: inv_{k-2} = d_k inv_k (d_k rebuilt from the point SRAM; not issued for k < 2).

Frames
^^^^^^

The N multipliers (parameter ``MULTIPLIERS``, planned 3, accepted 2 to 4) work in frames of F = ceil(36/N)
cycles: 18, 12 and 9 for N = 2, 3 and 4. A frame issues four extension products from one static table: product
slot s = c N + m (cycle c of the frame, multiplier m) runs product e = floor(s / 9), base product k = s mod 9.

.. list-table::
   :header-rows: 1

   * - e
     - Product
     - Operands
     - Result
   * - 0
     - BDINV of backward row k
     - P_{k-2} (snapshot), inv_k (register)
     - d_k^-1, for QUOT in the next frame
   * - 1
     - BINV of backward row k
     - d_k (snapshot), inv_k (register)
     - inv_{k-2}, for row k-2 two frames later
   * - 2
     - FWD of forward row i
     - P_{i-2} (register), d_i (snapshot)
     - P_i, to the prefix SRAM and the sub-chain register
   * - 3
     - QUOT of the previous frame's backward row
     - num (snapshot), d^-1 (register)
     - t, to the quotient stage

Operands are prepared in two register stages ahead of issue. In the first, each multiplier's slot decode
(registered from the frame counter) selects the two source elements and forms the unreduced pair sums of the
Karatsuba expansion. In the second, one modular add gives the operand register that feeds the multiplier. A
result then lands 8 cycles after the product's last issue cycle. The margins of the
cross-frame dependencies, in cycles, are:

.. list-table::
   :header-rows: 1

   * - Dependency
     - N = 2
     - N = 3
     - N = 4
   * - BDINV result before QUOT selects it
     - 18
     - 10
     - 4
   * - BINV result before row k-2 selects it
     - 19
     - 10
     - 5
   * - FWD result before the FWD of row i+2
     - 23
     - 13
     - 7
   * - FWD result before the prefix write at F-2
     - 13
     - 6
     - 2

Frame pipeline
^^^^^^^^^^^^^^

At cycle 0 of frame n the scheduler decides the work of frame n+1 and registers it:

- FWD goes when the point FIFO has an x, the row's global index g = 256 b + r satisfies g < released + 512,
  and, for rows 0 and 1 of a batch after the first, the previous batch's P_254 and P_255 have been taken by
  ``dqc_ext_inverse``. The x is popped at once.
- Backward row k of batch b goes when batch b's inverse is ready (for its first two rows), all 256 row sums of
  batch b have been written, and a t credit is free (four credits, one per t buffer entry).
- QUOT goes whenever the current frame n ran a backward row.

During frame n the SRAM reads for frame n+1 happen at fixed cycles: point at cycle 1, prefix at cycle 2,
row sum at cycle 3. Each read lands in a capture register on the following cycle. At the end of frame n the
captured words and the popped x move into the snapshot registers that frame n+1 issues from. Writes also have
fixed cycles: point at F-3 (the x of the FWD decided at cycle 0), prefix at F-2 (the FWD result of the previous
frame) and row sum at F-1 (``rowsum_ready``). Reads and writes of one SRAM thus never share a cycle.

``released`` counts the rows whose row sum has been read for QUOT; by then every slot of that row in all three
SRAMs has been read. A write of global row g goes only when g < released + 512, which covers the point, prefix
and row-sum writes with one comparison.

The frame counter, the scheduler, the multiplier pipelines and ``dqc_ext_inverse`` all hold while the freeze is 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Size (um)
     - Use
   * - prefix 0, 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - sub-chain prefix products, written forward, read backward
   * - row sum 0, 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - num = sum - S, written by the combiner, read by QUOT
   * - point 0, 1
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - x, written at FWD, read backward to rebuild d
   * - alpha 0, 1
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - alpha_j limbs 0 and 1 in alpha 0, limbs 2 and 3 in alpha 1

All are single-port with one cycle of read latency. Batch b uses bank b mod 2. The backward pass frees a bank's
slots in descending row order, so the next batch that uses the bank writes them in that order: row r sits at
address r on even uses of the bank (b mod 4 < 2) and at 255 - r on odd uses (``dqc_pkg::slot_address``).

The kit's behavioural models OR each write into the old word, and ``fakeram7_128x64`` ships none. Our own models
in tb/sram/ overwrite on a write and leave the read data unknown after any edge with the enable low. They serve
the RTL and netlist simulations alike.

Stall
-----

The freeze is the registered ``m_axis_q_tready`` low while a quotient waits in the output stage
(``m_axis_q_tvalid`` registered 1). While it is 1, every pipeline register, clock gate, SRAM enable and the frame
counter hold, so the pipeline stops on the cycle after the registered TREADY falls. The output stage pops on the
raw TREADY and accepts a new quotient only when it holds fewer than two, so at most two quotients wait in it.
Freezing only with a quotient waiting matters because an AXI4-Stream receiver may hold TREADY low until it sees
TVALID. The freeze path closes in one cycle with no timing exception. ``dqc_stall_ctrl`` keeps four copies of
both source registers, one per unit, so each copy drives a local tree.

From release 1.1 the pass sequencer counts the frozen cycles of each pass for STALL_CYCLES, from the quotient
stage's copy of the freeze (see Release 1.1 ECO).

Four parts stay outside the freeze: the input skid buffers and their TREADY registers; the SRAM capture
registers, which load on the cycle after each read, frozen or not, because a macro's output is undefined after
an edge with its enable low; the output stage, which runs on the raw TREADY; and the APB handshake, the register
file and the pass sequencer, so that software can always read the status during a long stall.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - What
   * - ``clk``
     - clock
     - core, 943 ps
   * - ``pclk``
     - clock
     - APB, 10 ns, asynchronous to ``clk``
   * - ``func``
     - mode
     - ``scan_en`` = 0 and ``test_mode`` = 0 by case analysis
   * - ``shift``
     - mode
     - ``clk`` and ``pclk`` both at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1

Both resets are asserted asynchronously at a reset synchronizer (``dqc_reset_sync``) and released after two
edges. Every other register resets synchronously from the synchronizer's output, or has no reset where it holds
only data behind a valid. The reset synchronizers' flip-flops are the only unscanned registers, and
``test_mode`` bypasses them.

APB crossing
~~~~~~~~~~~~

``dqc_apb_bridge`` captures each access in ``pclk`` and passes it to ``dqc_regfile`` by a four-phase request and
acknowledge, each through a two-flop synchronizer (``dqc_sync``). Address, data, strobe and direction are held
stable while the request is up; these hold registers have no reset and load only as the request rises. The core
side answers in response registers (read data and error) that have no reset and load only as the acknowledge
rises, so that neither reset can change a value while the other side samples it. After its own reset, the core
side takes a request only once it has seen the request low. A third reset synchronizer brings the core reset into
``pclk``, and while it reads 0 the bridge answers every access with PSLVERR.

Clock gating, scan and Vt
-------------------------

Every large register group sits behind ``dqc_clock_gate``, an ICG whose test enable is ``scan_en``, enabled by its
valid and by the freeze; synthesis infers gates for the remaining enabled registers. With both streams empty and
a pass started, only the clock trunk, the stall control and the APB bridge toggle. Scan uses eight chains stitched
by location after the first global placement. Chains 0 to 6 hold the ``clk`` domain and chain 7 the ``pclk``
domain, so no chain crosses clocks. Cells are LVT, with SLVT at most 35% of cells.

Size
----

The block synthesizes to 57,660 cells (9,661 registers) with the planned three inverter multipliers (run 00), and
the layout adds scan muxes, port buffers, the clock tree and hold and setup repair, for 64,809 placed cells in
run 08. That is above the estimate of about 50,000 placed cells. Two multipliers would come nearest it (50,963
synthesized cells), but the inverter then needs 18 cycles a row at C = 6, which misses the row rate of 12.12
cycles, so the block keeps three. The locked cell ceiling of 100,000 is twice the estimate, since synthesis
settings alone move the count by about half.

Floorplan
---------

The block is a rectangle twice as tall as wide. The four 256x128 macros take a band across the top 84 um, the
logic fills the rows under it, and data moves from the row and partial-quotient pins on the west side to the
quotient pins on the east side.

Outline
~~~~~~~

The core holds the synthesized cells and the eight macros at 54% utilization, and the die adds 1.08 um (four rows)
on every side. We solve (w - 2.16)(2w - 2.16) = A for the die width w, where A is the core area, and round w up to
0.27 um, so that both core sides fall on whole sites (0.054 um) and rows (0.27 um). Until RTL freeze the width is
derived from each new netlist. At freeze it is pinned in ``flow/floorplan.cfg``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Macro area
     - 4 x 16.72 x 84.0 + 2 x 8.36 x 42.0 + 2 x 16.72 x 21.6
     - 7,042.5 um2
   * - Cell area
     - synthesized netlist, before scan
     - 8,340.6 um2
   * - Core area A
     - (cells + macros) / 0.54
     - 28,487 um2
   * - Die
     - w x 2w
     - 121.23 x 242.46 um
   * - Core
     - die less 1.08 um on each side
     - 119.07 x 240.30 um
   * - Starting utilization
     - (cells + macros) / core
     - 53.76%

The last column comes from the netlist of the RTL freeze (run 04 in runs/), and the width is pinned there. Scan swaps every flop for its larger
SDFH twin during the floorplan stage and taps are added, so the floorplan's own cell area is higher. The floorplan
check therefore counts each SDFH as the flop that it replaced.

Macros
~~~~~~

- The row-sum pair takes the west half of the band, since the combiner writes it and the inverter reads it, and
  the prefix pair, which only the inverter uses, takes the east half.
- Row sum 0 stands flush with the west side, mirrored (MY) so that its pins face east, and row sum 1 stands
  upright (R0) with its pins facing west. The prefix pair repeats this, with prefix 1 flush with the east side.
  Each pair therefore faces its own channel, and no narrow strip of rows is left along the sides.
- The pinless backs of row sum 1 and prefix 0 meet in the middle of the band, two halos apart.
- The alpha pair stands under row sum 0 against the west side, one above the other, both mirrored so that their
  pins face east to the combiner. The row pins start under them.
- The point pair stands back to back under the middle of the band, in the inverter. Point 0 is upright with its
  pins facing west, point 1 mirrored with its pins facing east. A corridor of 5.4 um between the pair and the band
  carries the wires that cross from one half of the inverter to the other. Without it, global routing of the
  first placed netlist overflowed on M6 beside point 1.
- Every macro stands R0 or MY, because its pins are on M4 and need horizontal access.

Channels and halos
~~~~~~~~~~~~~~~~~~

The two channels share what the band leaves, c = (core width - 4 x 16.72 - 2 x 1.08) / 2 rounded down to a
site, which is 25.00 um at the frozen core width of 119.07 um. Each 256x128 has 267 signal pins on its M4 edge (8 address,
128 write data, 128 read data, enable, write and clock), one every 0.31 um, so a pair brings 534 nets into its
channel. The vertical layers give 64 tracks per um (M3 at 0.036 um, M5 at 0.048 um and M7 at 0.064 um). After the
supply stripes, and with half of the rest usable, a channel carries about 29 nets per um, 725 at 25.00 um. Nets
can also leave over the macros on M5 to M7, which the macros do not obstruct. Global placement keeps cells out of
both channels with a soft blockage, and legalization may still put a few cells there.

Each macro has a halo of 1.08 um on every side, both as a placement halo and as the cut of the rows around it. It
leaves room at the M4 pins for their escapes and for the hold buffers that the macro inputs need. Row pieces
shorter than 14 um are removed, because the tap cells stand 25 um apart and such a piece beside a macro gets
none. A channel must therefore be at least 16.2 um wide to hold cells at all.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Place
   * - west
     - ``s_axis_row_*`` (99)
     - upper part of the side, under the alpha pair
   * - west
     - ``s_axis_pq_*`` (131)
     - lower part, down to 4 um above the corner
   * - east
     - ``m_axis_q_*`` (131)
     - under prefix 1, down to 4 um above the corner
   * - south
     - ``clk``
     - middle of the side
   * - south
     - ``scan_in[i]`` and ``scan_out[i]``, i from 0 to 6
     - a quarter and three quarters along the i-th seventh of the core's width
   * - south
     - APB (85), ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in[7]``, ``scan_out[7]``
     - by the pin placer

The west side is shared between its two streams in proportion to their pin counts. Pins use M4 and M6 on the
west and east sides and M5 and M7 on the south side. After a first global placement the placed pins move along
their side towards the logic that they serve, while ``clk`` and the scan ports of chains 0 to 6 stay where they are.

Signals route on M2 to M7, since M1 stays with the cell pins, and clocks on M4 to M7. M8 and M9 carry only the
supply.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails under every row
   * - M5
     - vertical
     - 0.12
     - 2.7
     - stitching, and across each SRAM to pick up its M4 straps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - stitching
   * - M7
     - vertical
     - 0.544
     - 10.8
     - up to the mesh
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and the block's supply pins

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the default cut arrays break
the kit's via spacing. The M5 pitch is half the platform's, so that a rail segment between two stripes is short,
and the stripes take about a sixth of the M5 tracks.

Scan chains
~~~~~~~~~~~

- Every flop except those of the reset synchronizers is swapped for its SDFH twin after the floorplan. SDFH has
  only QN, so every flop of a chain inverts, and repair may add buffers and inverters to a link later.
- Clock gates that synthesis inferred come with their test enable tied low. Their SE goes to ``scan_en`` too, or
  their registers would stop in shift.
- After the first global placement, the ``clk`` flops are split into seven strips of equal count from west to
  east. Each strip is one chain, which climbs the west half of the strip and comes back down its east half to the
  south side. Chain 7 holds the ``pclk`` flops. No chain ends on a synchronizer's first stage.
- ``scan_en`` reaches its sinks through a tree of BUFx4 cells with at most 24 loads each and BUFx8 cells above
  them. Timing repair leaves the tree alone.
- The chains are listed in build/layout/scan_chains.txt for the shift simulation.

Power feed
----------

The block's supply enters through its M9 straps, which are its power pins. Each rail has a 1.6 um strap every
10.8 um, and the chip must contact each rail on every fourth strap, 43.2 um apart, and every 39.6 um along it:

.. list-table::
   :header-rows: 1

   * - Rail
     - x of the fed straps (um)
     - y of the points (um)
   * - VDD
     - 16.68, 59.88, 103.08
     - 19.8, 59.4, 99.0, 138.6, 178.2, 217.8
   * - VSS
     - 13.88, 57.08, 100.28
     - as VDD

These are 18 points a rail, set on the 118.8 x 237.6 um die of an early placement; they fall on the same straps of the frozen 121.23 x 242.46 um die. The grid places its straps
at a fixed offset from the core's corner, so the points stay on them while the die is at least 105 um wide and
219 um tall. They were kept at RTL freeze, off centre by about 3 um, since sign-off's drop then read 2.46%
(run 04). Sign-off's drop analysis
feeds each rail at these points alone, and the integration notes state them as a requirement on the chip.

We derived the pitch from the top band, where the four 256x128 macros (5 mW each) sit over 118.8 x 84 um. With up
to 50 mW of standard cells spread over the die, that band draws about 5.4 uA per um2 at the typical corner's
0.7 V. The M8 and M9 straps of one rail form a mesh of 0.401 x 10.8 / 1.6 = 2.7 ohm a square in each direction.
A point that feeds a square of side a serves a disc of radius R = a / sqrt(pi), and the drop at its edge is

    V = J Rs R^2 (ln(R / r0) - 1/2) / 2

with r0 = 0.8 um, half the strap width. For a = 40 um this gives 10.5 mV (1.5%), and for a = 60 um 27 mV (3.9%),
which is over the limit before the drop from M7 down to the rails is counted. At 40 um the mesh takes half of
the 3% limit, and the estimate is high, since the current enters at the strap crossings rather than at one point.
The figure that counts is sign-off's ir check on the routed layout with the workload's activity.

Timing closure
--------------

Sign-off times the kit's tables on one extraction with the kit's rules, one mode and corner at a time, with the
constraints' derates and no crosstalk. Every repair and report of the flow aims at that reading. On one layout,
the flow's routed figures must agree with sign-off's within 2% of the period for setup (18.9 ps) and within 3 ps
for hold, at the route, ECO and final stages, which read extracted wires. These stages print the worst slack of
each scene, and ``make correlate`` compares the flow's worst ten setup and hold endpoints with sign-off's after a
sign-off run of the same layout (runs 06 to 08).

The router's extraction is not sign-off's, and the difference depends on the kind of path:

.. list-table::
   :header-rows: 1

   * - Path class
     - Router's extraction against sign-off's
     - Margin in the flow
   * - setup, register to register
     - 6 to 12 ps pessimistic
     - none (setup margin 0)
   * - hold, register ends
     - within 0.5 ps
     - 5 ps, for the flat timing of a top, which reads hold inside a block a few ps worse
   * - hold, SRAM inputs
     - 1.5 to 3.6 ps optimistic, on the SRAMs' long clock and data wires
     - 5 ps and an offset of 3 ps, on the SRAM clock pins

The ECO stage works on its own extraction of the routed database. It repairs setup that fails, and puts a delay
cell in front of each end whose hold falls below the 5 ps margin, since the earlier stages judged hold on
estimated wires. In run 08 it lifted eight SRAM inputs. Its inputs are the routed database, its script, the
constraints, the router's settings and the extraction rules, and each is stamped, so that one commit gives one
layout whatever the build folder holds.

The flow's shift-mode scenes hold ``scan_en`` at 1 by case analysis, as sign-off does. The router's timer passes
the clock through a kit clock gate whose test enable is 1, so every scan input has a shift path at both corners:
9,677 of 9,677 in release 1.1, 8,914 of them behind the 136 clock gates, counted by ``make correlate``, which
fails if one has none. An earlier note said that these links were untimed in the flow; that holds only for the
open timer that runs the project's own checks, which passes no rising edge through such a gate, so the stall
check and the clock report leave ``scan_en`` free in shift mode (doc/design_review.rst, E1). The spare and
metal-only stages leave ``scan_en`` free in their shift scenes as well, so that the scan enable's own paths are
timed and repaired there too. ``make correlate`` compares the flow's reading with sign-off's in both modes: on
release 1.2 (run 13) it passes in both modes, with all 9,783 scan inputs timed: setup within 12.1 ps of sign-off
at any of the worst ends (bound 18.9 ps) and 11.3 ps in shift mode (bound 200 ps), hold within 1.6 ps (bound 3
ps). On release 1.1 hold misses the 3 ps bound by 0.06 ps in both modes at ``u_quotient.head[20]``, an end fed
from an input port. The two timers agree on that
path, and the difference is in the port budget's reference: the flow's constraints take the clock pin of
``u_combiner.u_multiplier_high.full_low[0]`` as the reference of the port delays, and sign-off at FF takes that of
``u_ingress.head[98]``, whose clock arrives 3.9 ps later. That miss is open.

RTL freeze
----------

The RTL is frozen at commit ca01d59. The outline was derived from that commit's synthesized netlist (8,340.6 um2
of cells and 7,042.5 um2 of macros at 54%) and is pinned in ``flow/floorplan.cfg``: a die of 121.23 x 242.46 um
(29,393 um2) and a core of 119.07 x 240.30 um, at 53.76% starting utilization. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in runs/.

Release 1.1 ECO
---------------

Release 1.1 adds the STALL_CYCLES register at 0x040 and raises the ID's revision to 02 (doc/interface.rst,
Register map). The count sits in the pass sequencer beside ROWS_IN and QUOTIENTS_OUT. It is 24 bits wide,
cleared by the START pulse, and counts up while BUSY and the quotient stage's copy of the freeze are both 1,
stopping at all ones. The register file decodes 0x040 as a read-only word and returns the count zero-extended.
The freeze is taken from the quotient stage's copy (``freeze[3]``) because that copy already drives the output
side of the pipeline, and the stall controller keeps its four copies as they are.

The change is made as a functional ECO on the routed layout of release 1.0, which is the base. That layout is
handed off: the chip holds its abstract, its timing views and its pin budgets, and its timing, drop and power
were signed off. Placing and routing the block again would move every cell and reopen all of that for 24 flops
and a read multiplexer. The ECO leaves every cell that closed timing where it is, so only the new logic and the
nets it touches need closing again, and the abstract stays that of release 1.0.

The RTL, the flow scripts and the constraints of release 1.0 stay as they are, so that make rebuilds the base
from the committed files. The RTL, model and bench changes of release 1.1 are one patch in eco/, which make
applies to a copy of the sources. The patched RTL is synthesized with the flow's own synthesis, and the patch
stage copies into the routed base only the logic that the base lacks: the fan-in cones of the new registers
and of those whose next state changed, down to the nets that the base already has. New cells go into free
sites near their logic while every base cell is locked, and only the nets that the patch touches are routed
again. The sign-off configuration of the ECO holds the result against the base's final DEF with a ``[frozen]``
table and proves it equal to the patched RTL.

The stage finds the base's counterpart of each net of the new netlist by simulating both netlists on the same
values of the registers, ports and SRAM outputs: 5,120 random patterns at four densities of ones, and 128 more at
each word address of the register map and a few misaligned and ALPHA addresses, held in the bridge's address
registers. A net that a new register reaches is never matched. Before anything is placed, the whole patched
netlist is compared with the new one on 35,840 other patterns, all 1,024 word addresses included, and the stage
stops on a difference. The first version of the stage, with random values alone, matched a base net that differed
only when a Z or S limb was read, and left 22 response bits wrong; sign-off's equivalence check found it. The
final layout is judged by sign-off's proof, not by the simulation.

On the layout of release 1.0 the stage added 24 registers and 282 gates, removed 176 base gates that only the
replaced cones used, moved and resized no base cell, and left the router to reroute 899 nets on M1 to M7. The new
registers went into scan chain 2 after ``u_sequencer.rows_in_count[10]``, four to each of the six nearest leaves
of the ungated ``clk`` tree, and four to each of six leaves of the scan-enable tree. Two builds, one on a base
built at eight threads and one on a base rebuilt at four, gave byte-equal patched DEFs. Timing after the patch is
that of the base at the worst ends (+29.9 ps of setup at SS and +5.9 ps of hold at FF on the stage's own
extraction), and the new paths have 115 ps of setup and 35 ps of hold. No base cell had to move, so the base
needed no spare cells for this change. A larger change could: the stage stops when legalizing would move a base
cell, and the next layout would then need spare cells or free rows near the register file.

Release 1.2 spare cells and revision
------------------------------------

Release 1.2 changes no function but the ID, which reads 0x44514303. Its job is to make the next fixes
metal-only. Release 1.1 showed that a change to the logic reopens the whole mask set while the base holds no spare
cells, and that the ID's revision byte is folded into the read multiplexer, so no wiring edit can change it. The
spare stage therefore adds spare clusters and a revision byte read from tie cells to the routed layout of release
1.1, with every base cell locked, and routes only the nets that they touch. Timing, drop and the abstract stay
those of a signed-off layout.

Fix classes and the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's registers are 9,685 flops behind 136 clock gates, almost all of them data pipelines whose errors
would be arithmetic and need a new RTL freeze. What a metal fix can mend is the control around them, and we
expect five classes there:

- a state bit of a sequencer, scheduler or the stall controller, or a qualified transition: one flop and one or
  two gates;
- a counter bit (ROWS_IN, QUOTIENTS_OUT, STALL_CYCLES or a frame counter) that must wrap, saturate or reset
  differently: one flop, an XOR for the sum and a NAND or NOR for the carry;
- a decode of the register map or of a frame phase: NAND2 and NOR2, and an AOI22 to join two compares;
- an enable, of a register group or of one of the 136 clock gates: a clock gate of the block's own type for a new
  gated group, or a NAND2 and an inverter into an existing enable;
- a multiplexer leg in the register read path or in the stall logic: an AOI22 or OAI22 and an inverter, as the
  revision legs below are built.

A cluster must hold the largest single fix of any class with no other cluster's help: two state bits, or a counter
bit with its enable, and a leg. It therefore holds two scan flops (SDFHx1, the block's most used flop), one clock
gate (ICGx2, the block's own), NAND2, NOR2, AOI22, OAI22, XOR2, two inverters (the leg and a polarity fix), a buffer
for a net that the fix makes long, and its own TIELO and TIEHI: 13 cells and 1.88 um2. Every cell is LVT, the
threshold voltage of 96% of the block's cells.

Grid and count
~~~~~~~~~~~~~~

The bound is that every standard-cell site lies within 20 um in a straight line and 25 um of Manhattan wire of a
spare flop and of a spare gate of each kind. On a rectangular grid the worst site is the centre of a grid cell,
half the sum of the two pitches from the corners in wire, so the wire bound decides. A kind sits up to about 2 um
from its cluster's centre, and legalization moves a cell up to about 1 um, so the grid is planned to 17 um
straight and 22 um of wire from a cluster centre. The core (119.07 x 240.30 um) divides into 6 x 12 cells of
19.85 x 20.02 um, whose centres are 19.9 um of wire apart from the corners. Of the 72 points, 23 fall on an
SRAM or its halo and are dropped, and flow/spare_grid.py then adds one cluster at a time at the worst site until
every site meets the planning bounds; the SRAM edges needed 4 more. That gives 53 clusters, 689 cells and 99.7
um2, with the channels between the SRAMs covered by the grid's own points. On the final layout the worst site is
16.6 um in a straight line and 23.3 um of wire from its nearest spare of some kind (``make check-spare-coverage``).

Ties, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied to its cluster's TIELO, and every output is open. A fix takes its constants
from the same cluster's two ties, so no tie net runs far. Each tie cell drives a net of its own, the TIEHI's with
no load, because sign-off's frozen check counts a cell with no net at all as absent: the first 0x04 trial, which
connected three loose tie cells and left three others loose, showed 3 cells added and 3 removed.

A spare flop is a live member of the scan design, so that a later fix rewires only its data input and its loads,
and the clock, scan and hold work is already signed off:

- its clock pin hangs on the nearest leaf of the ungated ``clk`` tree that clocks no port register, at most four a
  leaf. Of the 40 ungated leaves that clock flops, 11 clock a register that a stream port reaches through logic
  alone, whose budget a new sink could move, and the 106 flops share the other 29 (27 used);
- its data input is tied low, so it holds 0 from the first clock. It has no reset: the SDFH has no reset pin, and
  a fix that needs one builds it into the data input from the synchronized reset, as synthesis does for the
  block's own registers;
- it joins the scan chain of the strip that holds its cluster, both flops of a cluster as one run at the link that
  lengthens least, so that each chain's count of inverting flops stays even. Its scan enable comes from the nearest
  leaf of the scan-enable tree, at most four a leaf. The chains now hold 1,366 to 1,404 flops and 87 in ``pclk``;
  chain 4's strip (x = 72 to 87 um) holds no cluster;
- the shift links are judged on extracted wires in the stage itself, and each end under the 5 ps hold margin gets
  a delay cell in front of its pin: 29 cells in three rounds, 19 of them on a spare flop's scan input and 10 on
  that of the base flop after it.

The clocked spares cost clock power in every cycle, which the idle ratio must absorb (below).

Revision
~~~~~~~~

The ID's revision byte comes from dqc_revision, a wrapper of tie cells: for each bit a TIEHI and a TIELO side by
side, and the bit takes one of the two. The spare stage itself places the 16 tie cells beside the response
registers and rebuilds each bit's read leg from its own tie net, since the release 1.1 patch stage would copy only
the fan-in of registers whose next state differs, and from 02 to 03 that is bit 0 alone, whose leg it could even
match to a base net. Each leg is an AO22 in front of ``u_regfile.rsp_read_data[i]``: the tie while the core takes a
read of address 0x000, the base cone otherwise. The select is built from the registers that the RTL's decode reads
(the synchronized request, armed, no write, and the twelve address bits at 0) and shared by the eight legs; the
tie nets are not. The base cone still reads revision 02 for those bits, folded into its gates, and the leg
overrides it. Both cells of a pair drive a net, the unused one with no load, and a metal-only revision moves a leg's B1 pin
to the other cell's net. ``make check-revision``
shows each of the eight bits reading its own tie cell, with its partner at most 0.56 um away, and
tests/revision_check_bad.sh sees it fail on a layout whose bit 1 is folded.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

flow/metal.tcl takes a list of net edits, each of which moves an input pin of a cell in the layout, spares
included, onto the net of an output pin. A driver whose output is open gets a net of its own, and a net that
keeps only its driver stays. Only the touched nets are routed again; no cell and no fill moves, and the stage
stops if one does. A functional fix uses the same stage, with a patch in eco/ for its RTL and bench. Before
release 1.2 was released, the stage raised the revision to 0x04 on its layout as a trial (run 14), which was
recorded and not released. Its edit list and configuration were retired with release 1.3, which takes revision
04, so that no two layouts that the tree builds read the same ID.

Release 1.3: a metal-only functional fix
----------------------------------------

Release 1.3 adds ERROR bit 6 ALPHA_ORDER (doc/interface.rst, section Register map) and reads ID 0x44514304. It is
built by wiring alone on the routed layout of release 1.2. Every cell, fill cell and power shape stays, and so
do the M8, M9, V7 and V8 shapes, so the chip takes new masks for M1 to M7 and V1 to V6 only. The RTL change is
eco/alpha_order.patch, applied after the release 1.2 patches, and the layout change is the edit list
eco/alpha_order.edits, which flow/metal.tcl applies. Before routing, the stage compares its netlist with the
resynthesized one on random values (flow/metal_check.py), each spare flop taking the state of the register that
it builds, and stops on a difference. Sign-off's equivalence checks judge the result, and the project's own proof
reads the three spare flops under their registers' names (scripts/eq_names.py).

Logic
~~~~~

The flag needs three state bits: limb 0 staged, limb 2 staged and the flag. They sit on the ungated ``clk`` and
clear synchronously from the core reset, like the other ERROR flags, because a spare flop has no reset pin. The
RTL is written the way the spares build it, so that the equivalence checks compare like with like:

- ``alpha_low_staged`` becomes ``!limb[0]`` on an accepted ALPHA write of limb 0 or 1, and holds otherwise;
  ``alpha_high_staged`` does the same for limbs 2 and 3;
- ``alpha_order`` sets on an accepted write of limb 1 (3) while its staging bit is 0, and clears on an accepted
  ERROR write with data bit 6 at 1, a set in the same cycle winning;
- bit 6 of the ERROR word reads the flag.

The gates take their inputs from base nets that the fix finds by simulating the release 1.2 netlist with random
register values: the accepted ALPHA write (``_105196_/Y``), the accepted ERROR write (``_105139_/Y``), write data
bit 6 (``_069053_/Y``), the limb bits in both polarities, the active-high core reset (``rebuffer2117/Y``), and a
decode of address bits 11:2 at 0x003 (``eco11_229/Y``) that the release 1.1 patch left. The read leg needs the
take, a read, no refusal and address 0x00C (finding T3 of doc/design_review.rst). The take and the read come from
the revision select's ``select_high`` net, bits 11:2 from the base decode, and bits 1:0 from the address
registers, whose 0 also makes the read a mapped one, which is never refused. The leg joins the base cone on the
A1 input of ``u_regfile.u_revision.leg6``, so that the AO22 still drives D of ``rsp_read_data[6]`` and an ID read
still takes the tie (finding T2).

Spares used
~~~~~~~~~~~

The four clusters within 25 um of wire of the response registers hold four NAND2 and four NOR2, too few for the
fix, so the staging and flag logic sits in the ring next to the register file, beside the address and write data
registers of the bridge, and only the read leg sits beside the response registers. AOI22, OAI22 and XOR2 stand in
for the missing kinds where one input pair is tied. All three flops hang directly on a ``clk`` leaf.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells used
     - Logic
   * - c30
     - flop0, NAND2, two INV, OAI22, NOR2, AOI22, XOR2
     - limb 0 staging; the set term of both pairs
   * - c33
     - flop0, NAND2, two INV, OAI22, NOR2
     - limb 2 staging
   * - c50
     - flop0, INV, NAND2, AOI22, OAI22 (as a NOR2), NOR2, BUF
     - the flag, its clear, and the flag at address 0x00C
   * - c26
     - NAND2, two INV, NOR2, AOI22
     - the read leg into ``leg6``
   * - c14, c08
     - two BUF, two INV
     - hold links

That is 23 gates and three flops for the fix and four cells for the hold links, 30 spare cells in all. The BUF
of c50 is the only repeater: it drives the 32.5 um net south to c26, the longest net that a spare drives. The
longest touched net is a base net, the limb 0 register's inverted output, which now reaches c30 and c33 (69.5 um).

Base pins reconnected
~~~~~~~~~~~~~~~~~~~~~

Apart from spare pins, the edits move six base pins: ``leg6``'s A1 onto the new leg, the B1 pins of ``leg0``,
``leg1`` and ``leg2`` onto the other tie cell of their pairs for revision 04, and the scan inputs of
``u_inverter.u_expand.operand_valid[0]`` and ``u_inverter.u_expand.select_cycle[4]``, which the hold links below
lengthen. The scan input of ``spare_c08_flop1`` moves as well. 64 edits touch 61 nets, and only those are routed
again.

New paths
~~~~~~~~~

Sign-off's figures on the release 1.3 layout (run 16), in ps:

.. list-table::
   :header-rows: 1

   * - End
     - Setup at SS, from the APB hold registers (crossing bound)
     - Setup at SS, from ``clk`` registers
     - Hold at FF
   * - ``spare_c30_flop0/D``
     - +231.2
     - +311.6
     - +44.1
   * - ``spare_c33_flop0/D``
     - +210.7
     - +294.0
     - +50.5
   * - ``spare_c50_flop0/D``
     - +141.1
     - +202.3
     - +39.3
   * - ``u_regfile.rsp_read_data[6]/D``
     - +135.6
     - +415.5
     - +70.2

The crossing bound is the 943 ps maximum delay from the APB hold registers, as for every other register that the
request's data reaches. In shift mode hold reads +39.3 to +70.2 ps at the same ends, and setup has over 9 ns to
spare. No exception is added (run 16).

Hold repair
~~~~~~~~~~~

Release 1.2 left three scan inputs under the 5 ps hold margin at FF in both modes (finding T1). Each link now runs
through a spare buffer or inverter pair beside it:

.. list-table::
   :header-rows: 1

   * - Scan input
     - Release 1.2
     - Release 1.3
     - Spare
   * - ``u_inverter.u_expand.operand_valid[0]``
     - +4.4
     - +18.2
     - ``spare_c14_buf``
   * - ``spare_c08_flop1``
     - +4.8
     - +17.7
     - ``spare_c08_buf``
   * - ``u_inverter.u_expand.select_cycle[4]``
     - +4.8
     - +21.5
     - ``spare_c14_inv0``, ``spare_c14_inv1``

No end reads under 5 ps at FF in either mode. The worst is +5.3 ps at the scan input of
``u_inverter.u_inverse.instruction[11]``.

Release 2.0: a 1.2 GHz grade
----------------------------

The prover's quotient phase runs at the row rate of its 16 instances, and release 2.0 raises that rate with a
second grade of the block, ``hornsea_dqc_fast``. The grade is the release 1.3 function built again from RTL as a
full mask set, with ``clk`` at 833 ps (1.20 GHz) at SS, 0.63 V, 100 C with 5% OCV. It keeps the outline of
release 1.3 (die 121.23 x 242.46 um, core 119.07 x 240.30 um), its signal pins and pin order, and its power pins,
so it takes the place of the 1.06 GHz block with no change to the chip's floorplan, stream fabric or power feed.
The 1.06 GHz block stays at release 1.3, and releases 1.0 to 1.3 build as before.

The grade's sources are those of release 1.3 with eco/fast_grade.patch applied after the four released patches.
The patch changes the ID to 0x44514305 (revision 05) and the design's clock to 0.833 ns, and nothing else, so the
bench, the model and the runs that judged release 1.3 judge the grade. flow/fast.mk runs the base flow on a copy
in build/fast/ (``make fast-src``, ``fast-synth``, ``fast-place``, ``fast-final`` and ``fast-checks``). The
constraints are the base grade's, with the core period taken from ``CORE_PERIOD_PS``. The APB crossing bounds and
the reset bounds are one core period, so they follow it to 833 ps. Sign-off runs at the level ``hornsea_dqc_fast``
with the grade's locked limits. Its ``[frozen]`` table holds ports, pins, pin order and outline to the final DEF
of release 1.3, so that sign-off judges the drop-in, and no placement of release 1.3 is kept. A fault patch that
leaves bit 0 of the revision on its tie-low cell (ID 0x44514304) must fail the bench.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.0
   * - ``clk`` period
     - 943 ps (1.06 GHz)
     - 833 ps (1.20 GHz)
   * - Row stream inputs
     - 425 ps
     - 425 ps
   * - Partial-quotient inputs
     - 380 ps
     - 380 ps
   * - Quotient outputs, ``m_axis_q_tready`` and both input TREADYs
     - 470 ps
     - 470 ps
   * - APB, each way
     - 4 ns
     - 4 ns
   * - APB crossing and reset bounds
     - 943 ps
     - 833 ps
   * - Static IR drop of the block, per rail
     - at most 3% (21 mV)
     - at most 2.38% (16.7 mV), and VSS at most 2.09% (14.6 mV)
   * - SRAM power for the drop analysis, 256x128 and smaller macros
     - 5.0 and 2.0 mW
     - 5.7 and 2.3 mW
   * - Synthesized cell area, without the SRAMs
     - 8,341 um2 (netlist of the RTL freeze)
     - at most 8,980 um2
   * - ID
     - 0x44514304
     - 0x44514305

Everything else is as for release 1.3: 30 ps and 8 ps of uncertainty, setup at SS and hold at FF, ``pclk`` at
10 ns, scan shift at 10 ns in eight chains, idle power at most 15% of full load, SLVT at most 35% of cells,
signals on M1 to M7 and power on M8 and M9, at most 12.12 cycles a row at C = 6, and a die of at most 29,400 um2.
The SRAM power for analysis scales with the clock (943 / 833 = 1.13).

The port budgets stay in picoseconds rather than as a share of the period. The chip's fabric and wires do not
change with the grade, so the delays that they take outside the block do not change either (the design review,
row G1). The cost falls on the paths inside the block. The raw ``m_axis_q_tready`` path, for example, keeps
833 - 470 - 30 ps less OCV, 110 ps less than in release 1.3.

Drop bound
~~~~~~~~~~

The limit of 3% of 0.7 V is 21 mV a rail, shared between the block and the chip, whose drops add. The
integration notes (section Power) give the chip's share at the current of release 1.3 as 3.8 mV on VDD and
5.6 mV on VSS. At 833 ps the block draws about 13.4% more current, the chip's drop under it grows by the same
share, and the block keeps the rest:

.. list-table::
   :header-rows: 1

   * - Rail
     - Chip, 943 ps
     - Chip, 833 ps
     - Block bound, 833 ps
     - Release 1.3 grid, 943 ps
     - Release 1.3 grid, 833 ps
   * - VDD
     - 3.8 mV
     - 4.3 mV
     - 16.7 mV (2.38%)
     - 17.1 mV
     - 19.4 mV
   * - VSS
     - 5.6 mV
     - 6.4 mV
     - 14.6 mV (2.09%)
     - 15.2 mV
     - 17.2 mV

With the grid of release 1.3 the block would read about 19.4 mV and 17.2 mV at 833 ps, so the grid needs about
15% less resistance from the feed points to the cells (14.6 / 17.2 = 0.85 on VSS, 16.7 / 19.4 = 0.86 on VDD).

The locked limits hold each rail to 2.38%, the VDD bound, since sign-off takes one limit for both rails. The
smaller VSS bound is judged on the VSS figure of the project's grid analysis (``make check-ir-pitch``), which
fails above 14.6 mV on VSS or 16.7 mV on VDD in the grade's checks. It reads 0.2 to 0.3 mV above sign-off on both
grids.

Every M8 and M9 strap of release 1.3 stays, and so do the 18 feed points of each rail (section Power feed), since
the M9 straps are the block's power pins and the points are the chip's contacts. The resistance is therefore
taken out below M9. An added M9 strap would be a new power pin shape in the abstract, which the drop-in does not
allow. With release 1.3's grid the routed grade read 19.4 mV on VDD and 17.3 mV on VSS at sign-off (run 19), with
the worst node of both rails at the upper alpha SRAM. Setting one layer's resistance to zero at a time in the
grid analysis showed where the drop lies: of 17.0 mV on VSS, M9 held 9.9 mV, M7 9.3 mV, M6 6.1 mV, M8 5.0 mV and
M4 and M5 2.9 mV each. The grade's grid (flow/pdn.tcl with ``PDN_REINFORCED``) therefore adds:

- a 0.8 um M8 strap of each rail in every 6.4 um gap between the M8 pairs, which halves the M7 runs down to M6
  and takes no routing track;
- one M7 pair over the middle of the alpha pair, where the drop analysis draws the macros' current;
- M5 stripes at half the pitch (1.35 um) over the two alpha SRAMs.

The alpha column and the region over the alpha SRAMs carry little signal wire on M7 and M5 (206 um and 277 um in
run 19), so the routing gives up almost nothing. The M8 straps alone would have left VDD at about 16.0 mV. With
the whole change the grade reads 13.2 mV on VDD and 9.31 mV on VSS at sign-off, and 13.36 mV and 9.49 mV in the
grid analysis (run 20).

Area bound
~~~~~~~~~~

The outline is frozen, so the synthesized area is bounded instead. The specification asks for 54% starting
utilization, and the floorplan check accepts two points above it. At 56% the frozen core of 119.07 x 240.30 um
(28,612.5 um2) holds 16,023 um2, and the eight SRAMs take 7,042.5 um2 of it, which leaves at most 8,980 um2 of
synthesized cells. The netlist of the RTL freeze, on which release 1.3 is built, has 8,341 um2 of cells, so about
640 um2 remain for register stages and for the larger cells that synthesis picks at the shorter period.

The sizing parameter stays at N = 3. Four inverter multipliers add about 972 um2 (run 00), for about 9,313 um2 and
57.2% starting utilization, which breaks the bound (the design review, row G3). Drawing the outline again at 54%
would give about 31,120 um2 of die, over the 29,400 um2 goal and no longer a drop-in. N = 4 would also leave less
room in the inverter loops, not more (below).

The macro band, the channels, the pins and the unit regions are those of release 1.3. They move only if the
placed paths of the grade show that the inverter's SRAM read-multiply-write loop or the expansion's fan-out needs
it, and a move is argued from those paths. Run 18 keeps them.

Loop margins
~~~~~~~~~~~~

The inverter's cross-frame dependencies (section Frames) leave these margins at the planned N = 3. At N = 4 the
9-cycle frame uses all 36 product slots, and the tightest dependencies span one frame, so the margins shrink:

.. list-table::
   :header-rows: 1

   * - Dependency
     - N = 3 (12-cycle frame)
     - N = 4 (9-cycle frame)
   * - BDINV result before QUOT selects it
     - 10 cycles
     - 4 cycles
   * - BINV result before row k-2 selects it
     - 10 cycles
     - 5 cycles
   * - FWD result before the FWD of row i+2
     - 13 cycles
     - 7 cycles
   * - FWD result before the prefix write at F-2
     - 6 cycles
     - 2 cycles

A register stage added in the operand preparation, the expansion or the multiplier moves the result of every
product that passes through it one cycle later, and so takes one cycle from every margin that the result feeds.
The rule for the grade is that the stages added on a result path may use up at most the smallest margin that the
path feeds. A stage in the multiplier itself delays every product and feeds all four, so the 6 cycles before the
prefix write bound it. Any added stage is checked by the bench's ``workload`` run at C = 6 (12 cycles a row) and
the ``c1`` and ``c128`` runs, on the grade's RTL and netlist. Run 18 adds none.

Timing approach
~~~~~~~~~~~~~~~

At 833 ps the block loses 110 ps on every ``clk`` path. In the sign-off of release 1.2 at SS the worst path
(+34.0 ps) runs from ``u_inverter.u_expand.select[47]`` through two buffers with 47 and 45 loads into a full-adder
chain of the Karatsuba expansion. It would read about -76 ps at 833 ps, and every path within 110 ps of it would
fail as well. We close the gap with these levers, in this order:

1. RTL stages within the loop margins above, and registered copies of wide fan-out such as the expansion's
   select, one per multiplier.
2. SLVT on the critical cones, within the cap of 35% of cells. At SS an SLVT gate is about 15% faster than its
   LVT twin. The cap and hold at FF bound this lever, not idle power (section Idle power below).
3. Placement of the raw TREADY cone, from ``m_axis_q_tready`` to the output stage's registers and clock gates,
   beside the east pins. It takes SLVT first.
4. Clock skew, only where the tree builds it and hold at FF still closes. The flow's estimate is compared with
   sign-off on the same layout.

Each change is judged at placement at SS, with the scan flops, clock gates, OCV and uncertainty in, before it is
taken through routing. The first placement at 833 ps (run 18, commit 7969bda) needed none of the RTL, placement or
skew levers. Synthesis at the new period gives 59,375 cells and 9,688 registers in 15,390.5 um2 with the SRAMs,
that is 8,348 um2 of cells against the bound of 8,980 um2 and 53.79% starting utilization. Its own estimate missed
the clock by 71 ps on the quotient stage's final add, and the placement's repair at SS closed that with SLVT on the
critical cones, 17.4% of the cells in all:

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (run 18)
     - Final layout (run 20)
   * - Placed cells
     - 62,620
     - 67,784
   * - SLVT share
     - 17.4%
     - 14.4%
   * - Placed cell area and utilization
     - 9,574.5 um2, 58.1%
     - 9,964 um2, 59.8%
   * - Setup at SS, worst ``clk`` path
     - +42.6 ps, no failing end
     - +22.9 ps
   * - Freeze path, setup at SS
     - +145.9 ps
     - +207.2 ps
   * - Raw TREADY path, setup at SS
     - +117.6 ps
     - +63.6 ps
   * - APB crossing bound, setup at SS
     - +163.8 ps
     - +165.7 ps
   * - Hold at FF, both modes
     - not read
     - +5.6 ps

The placement figures use estimated wires and ideal clocks. The routed figures are sign-off's for setup and
hold, and the own checks' extraction for the stall paths and the APB bound. The routed layout met 833 ps with
22.9 ps to spare, so the RTL, placement and skew levers were not taken, and the grade's RTL is release 1.3's.
The worst path runs from a multiplier operand register (``u_inverter.u_expand.g_select[2].held_b[6]``) to the
first partial-product register of that multiplier, not through the expansion's select any more.

Spares and revision from the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is built for metal-only fixes from the start. Spare clusters and the revision's tie cells and read legs
are placed at the first placement by flow/spare_place.tcl, which flow/place.tcl sources after the timing-driven
global placement when ``SPARE_REVISION`` is set (0x05 for the grade). They go in before the scan chains are
stitched and before the clock tree is built. The rules of release 1.2 hold: the 20 um straight and 25 um wire
reach from every standard-cell site to a spare flop and a spare gate of each kind, the 13-cell cluster, under 2%
of the cells and of the cell area, and LVT, the threshold voltage that the block uses most.

- Grid. The rows, the macros and their halos are written out, and flow/spare_grid.py divides the core evenly at
  a pitch of at most 21 um, into 6 x 12 cells of 19.85 x 20.02 um. It drops the centres that fall on an SRAM or
  its halo, and then adds one cluster at a time at the worst site until every site is within 17 um straight and
  22 um of wire of a cluster centre, 3 um inside the final bounds. In run 18 that gives 53 clusters, 49 on the
  grid and 4 added where the SRAM edges leave corners outside. The worst planned site is 15.71 um straight and
  21.93 um of wire from its nearest centre.
- Clusters. Each cluster starts in three rows about its centre: two SDFHx1, one ICGx2, NAND2, NOR2, AOI22, OAI22,
  XOR2, two inverters, a buffer, a TIELO and a TIEHI. Every gate input is tied to the cluster's TIELO, and every
  output drives a net of its own with no load. The spare gates and the tie nets are held against repair, so no
  buffer lands on them.
- Revision. For each of the eight bits of the revision byte a TIEHI and a TIELO are placed side by side beside the
  response registers, each on a net of its own, with an AO22 read leg in front of ``u_regfile.rsp_read_data[i]``.
  The leg takes the tie net on a read of the ID and the synthesized cone otherwise. Its select is built from the
  registers that the RTL's decode reads (the synchronized request, armed, no write, and address 0x000). Synthesis
  keeps the RTL's used tie cell inside its decode, and that cell is renamed ``decode_bitN`` so that the new pair
  takes the names ``bitN_high`` and ``bitN_low``.
- Flops. The spare flops' clock pins join the ``clk`` root net and their scan enables the ``scan_en`` net, with
  their data inputs tied low. The tree builder then clocks them like any other register, the scan stitching
  takes them into the chain of their strip by location, and the flow's hold repair treats their links like any
  other.

Release 1.2 kept spare flops off the leaves that clock port registers, because there the sinks came late to a
signed-off tree and could move a port's hold. Here the tree is built with the spares in it, and the port budgets
are timed with them in place, so that rule is not needed.

In run 18 the stage adds 719 cells: 53 clusters of 13, the 16 tie cells, the 8 legs and 6 cells of the select.
That is 1.15% of the 62,620 placed cells and about 102 um2, 1.07% of the placed cell area. ``make check-revision``
(with revision 0x05) and ``make check-spare-coverage`` are part of ``make fast-checks``. The final layout of
run 20 has 689 spare cells (1.02% of cells, 1.00% of area), with every site within 17.25 um straight and
23.33 um of wire of a spare of each kind.

Two things differ from run 18's stage. The grid row that falls into the corridor between the point pair and the
macro band put two clusters into the corridor, and the global route overflowed two of its horizontal edges by
one track beside them (run 19). A centre that falls in the corridor above the point pair now moves sideways until
it stands 6 um clear of the pair's halos, from where its cluster still reaches the middle of the 21 um wide
corridor within the planning bounds. The pins come from a table written from release 1.3's final DEF
(flow/pins_release_1_3.txt, ``make fast-pin-table``), since the flow's own pin placement follows the first
placement of the netlist and moved 447 of the 468 signal pins.

Idle power
~~~~~~~~~~

The idle check runs at 833 ps. make gives its script the period of the design's clock, which the grade's patch
sets to 0.833 ns, so the ``idle`` and ``workload`` windows are both simulated and powered at the grade's rate.

SLVT does not threaten the idle limit. Of the 1.13 mW that release 1.3 leaks at TT, 1.03 mW is the SRAMs' estimate,
which the cell idle ratio leaves out, and the standard cells leak about 0.10 mW (the design review, row G4). An
SLVT cell leaks about ten times as much as its LVT twin at TT, so at the cap of 35% the cells would leak at most
about 0.10 x (0.65 + 0.35 x 10) = 0.4 mW, 0.3 mW more than in release 1.3. Release 1.3's cells draw 2.88 mW idle
and 27.18 mW under load at TT (10.59%). At 833 ps the switching and internal power grow by 943 / 833 and leakage
does not, which gives about 3.25 mW and 30.8 mW, and the extra leakage brings them to about 3.55 mW and 31.1 mW, an
idle ratio of about 11.4% against the limit of 15%. SLVT is therefore bounded by the cap and by hold at FF, and its
share is reported with the results.

The grade reads an idle ratio of 10.37% (3.27 mW idle against 31.55 mW) with 14.4% of its cells in SLVT
(run 20).

The mutant of the frame counter that never rests (section Verification) changes no port, and its cost is idle
power, which no check had measured. It is measured once on the grade: the idle check runs on a build of the grade
with tests/cases/mutants/frame_counter_rest.patch applied (``make fast-rest-idle``), and reads 11.71%, with
3.71 mW idle against 31.70 mW under load. The mutant costs 0.44 mW of idle power and stays within the limit.

Release 1.4: power recovery on the 1.06 GHz grade
-------------------------------------------------

The prover die carries 16 instances of the block, so each milliwatt of the block counts sixteen times. Release
1.4, level ``hornsea_dqc_lp``, is the release 1.3 function built again from RTL as a full mask set at 943 ps, with
its power cut. It keeps release 1.3's die (121.23 x 242.46 um), signal pins, pin order, power pins, power grid,
M8 and M9 straps and feed points, so it takes release 1.3's place on the chip. The 1.2 GHz grade stays at
release 2.0.

Its sources are release 1.3's with four patches of the release's own after the four released ones:

- eco/lp_id.patch sets the ID to 0x44514306 (revision 06) in the model, the register file's unit bench and the
  revision's tie cells, and changes nothing else, so the locked bench judges the build.
- eco/lp_power.patch gives each SRAM macro its own clock gate (section SRAM clock gates).
- eco/lp_gating.patch moves the control registers that synthesis left on the ungated clock behind clock gates of
  their own (section Register clock gating).
- eco/lp_multiplier.patch keeps two carry-save rows in the multipliers' first stage register, not three
  (section Multiplier stage register).

flow/lp.mk runs the base flow on a copy in build/lp/ (``make lp-src``, ``lp-synth``, ``lp-place``, ``lp-final``
and ``lp-checks``) with ``POWER_RECOVERY=1``. The spares and the revision's read legs go in at the first
placement, as in release 2.0, and the pins come from release 1.3's table. Sign-off's ``[frozen]`` table holds
ports, pins, pin order and outline to release 1.3's final DEF, and eco/faults/revision_06_bit1_low.patch, which
leaves bit 1 of the revision on its tie-low cell, must fail the bench.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check takes the workload's steady window, quotients 512 to 1280 at C = 6 (the bench's
``load_start_ns`` to ``load_end_ns``), at TT and 943 ps. Both it and the own idle check take their activity from a
simulation without cell delays, so neither counts glitches. On the release 1.3 layout sign-off reads 79.02 mW and
the own check 27.18 mW of standard cells against sign-off's 27.06 mW (run 22). ``make metal-power-breakdown``
splits it by class:

.. list-table:: Release 1.3 over the steady window, mW (run 22)
   :header-rows: 1

   * - Class
     - Sign-off
     - Own check, load
     - Own check, idle
   * - SRAM analysis power of the limits
     - 28.00
     - 28.00
     - 28.00
   * - SRAM clock pins
     - 22.87
     - 22.87
     - 22.82
   * - SRAM leakage
     - 1.03
     - 1.03
     - 1.03
   * - register clock pins (9,791 flops)
     - 5.43
     - 5.40
     - 1.12
   * - register data, internal
     - 2.66
     - 2.66
     - 0
   * - register outputs, switching
     - 1.57
     - 1.58
     - 0
   * - clock tree buffers and nets (581 cells)
     - 3.46
     - 3.45
     - 1.57
   * - clock gates
     - 0.36
     - 0.36
     - 0.08
   * - hold buffers
     - 0.21
     - 0.21
     - 0
   * - combinational, internal
     - 5.15
     - 5.20
     - 0
   * - combinational, switching
     - 8.12
     - 8.22
     - 0
   * - standard-cell leakage
     - 0.10
     - 0.10
     - 0.10

The register clock-pin share is each register's internal power with its other pins held still. By unit, the batch
inverter's cells draw 16.3 mW and the combiner's 6.0 mW, with 3.5 mW in the clock tree and under 0.5 mW in each
other unit. The figures that decide the levers:

- SRAM access duty at C = 6: each alpha bank is enabled in 47.6% of cycles and each point, prefix and row-sum bank
  in 8.0 to 8.3%, so a macro that sees an edge only when it is accessed keeps about 4.2 mW of the 22.87 mW.
- Clock gates: 136 gates clock 8,914 registers and are closed in 60.6% of the cycles under load, weighted by
  registers, and 99.8% idle. The least efficient are the multipliers' and the operand preparation's stage gates,
  closed in 1.3 to 4.7% of cycles, because at C = 6 the five multipliers are busy in every slot of the frame.
- Registers on the ungated ``clk``: 789, of which 106 are spare flops. The rest are counters, selects and flags
  with an enable and a synchronous reset or clear, which synthesis built with a hold multiplexer. Each draws about
  1.3 uW of clock-pin power in every cycle, under load and idle.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Sign-off power over the steady window (``power_mw``, locked goal)
     - 79.02 mW
     - at most 58.0 mW
   * - Standard cells under load, sign-off's sequential, combinational and clock groups
     - 27.06 mW
     - at most 24.4 mW
   * - Standard cells under load, own idle check
     - 27.18 mW
     - at most 24.5 mW
   * - Standard cells idle, own idle check
     - 2.88 mW
     - at most 2.60 mW, and at most 15% of load

Everything else is release 1.3's, and the own idle check holds both bounds (``IDLE_LOAD_LIMIT_MW``,
``IDLE_LIMIT_MW``). The SRAM gates alone bring sign-off's figure to about 60.4 mW, so the goal also needs the
cells' saving.

The kit's SRAM model charges a deselected edge as fully as an access, and the 28.00 mW of analysis power already
stands for the arrays' access power. A compiled SRAM charges much less for a deselected edge, so on silicon most of
the SRAM gates' saving is not there. Only the standard cells' saving counts for the chip's power plan.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper holds a ``dqc_clock_gate`` in front of its macro, enabled by the macro's own access enable, so
the macro sees an edge only in a cycle that reads or writes it. That enable already carries the freeze, so a
frozen cycle gives the macro no edge. Every capture register still loads on the cycle after its read, frozen or
not (design review, row R2), and no read data is taken from a macro after another access to the same bank
(row P3). The gate's test enable is ``scan_en``, as for every other gate.

The gated branch must reach the macro when the ungated one did, since the SRAM inputs' hold at FF (+6.2 ps in
release 1.3) and the backward pass's read-multiply-write loop both depend on it. flow/cts.tcl takes the gate's
clock pin off the tree before it is built, moves the gate to the macro's clock pin with a BUFx6f after it, and
then feeds the gate from the tree net, among the 40 nearest that the clock reaches 5 to 120 ps ahead of the
registers' mean arrival, whose arrival at the macro comes closest to 10 ps before that mean. The tap therefore lies
earlier by the gate's delay. The 10 ps lead helps hold into the macro and starts its read paths earlier, while its
inputs keep hundreds of picoseconds of setup. The stall paths check reports the eight gate enables as a kind of
their own, and fails if the freeze reaches none of them.

Threshold voltage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

RVT cells charge about 13% less internal power per edge than LVT in flops and about 25% less in gates and buffers,
at TT in the kit's views, and SLVT charges more than LVT. Release 1.3 used LVT and SLVT alone. In release 1.4 the
flow reads the RVT views but keeps them from every repair, and the ECO stage (flow/eco.tcl with
flow/power_recovery.tcl), on the routed layout and its extracted wires, gives each cell with setup slack to spare
its slower twin, SLVT to LVT and LVT to RVT. It runs in passes, taking the cells whose worst slack is at least
150, 100, 70, 50, 35 and 25 ps, and then takes swaps back along every path that ends under 15 ps of setup or under
the 5 ps hold margin. A twin has the same outline and pins, so no wire changes. The clock network keeps its cells.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

eco/lp_gating.patch puts 586 of the 683 registers that synthesis left on the ungated ``clk`` behind 30 clock gates
of their own, each enabled by exactly the condition under which its registers can change, their reset and clear
terms included, and with the freeze where the registers' update carries it. Every register keeps its name, width,
reset value and next-state logic, so it takes the same value in every cycle. The groups:

- the extension inverse's program (selects, program counter, instruction), state and pending flags, which move
  only during the batch's one inversion;
- the scheduler's indices, batch and row counters, frame phase, credits and hand-over registers, and the
  operand preparation's selects and valids, which move only while work flows;
- the pass sequencer's row, quotient and stall counters, the ingress and quotient stage's beat, row and buffer
  counters, the combiner's column index and the register file's error flags;
- the multipliers' stage valids.

Registers that change in nearly every cycle, one- and two-bit flags, the APB crossing's registers, the stall
control's copies and the synchronizers stay on the ungated clock. The scheduler and the pass sequencer take
``scan_en`` for their gates. In the netlist 97 registers stay on the ungated ``clk``, and the spare flops add 106
at placement.

Multiplier stage register
~~~~~~~~~~~~~~~~~~~~~~~~~

Five of the six base-field multipliers are busy in nearly every cycle at C = 6, and the first stage register of
each holds the partial-product tree's three carry-save rows, 145 bits. eco/lp_multiplier.patch runs the tree one
level further, to two rows of 114 bits, and the second stage adds two rows instead of three. That takes 31
registers out of each multiplier's first stage, 186 in all, for one more level of 3:2 compressors in that stage.
The deeper tree takes more SLVT cells there (7.2% of the cells at placement against 3.0%), and under load the
cells still draw 0.20 mW less, with 0.15 mW more idle (run 23).

Placement density
~~~~~~~~~~~~~~~~~

Switching power is the largest class of the cells, and it follows the wire. At the base flow's target density of
0.55 the placer spreads the cells over most of the free core. At 0.70 (``PLACE_DENSITY``) the routed wire fell
from 436,100 to 403,805 um and the cells' switching power by 0.2 mW, with no overflow. A density of 0.80 gave
387,745 um of wire and no further saving, so release 1.4 places at 0.70.

Results and what limits them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.4 against its targets (run 26)
   :header-rows: 1

   * - Item
     - Target
     - Release 1.4
   * - sign-off ``power_mw`` over the steady window
     - at most 58.0 mW
     - 58.53 mW, missed
   * - cells under load, sign-off's groups
     - at most 24.4 mW
     - 25.30 mW, missed
   * - cells under load, own check
     - at most 24.5 mW
     - 25.49 mW, missed
   * - cells idle, own check
     - at most 2.60 mW and 15% of load
     - 1.79 mW, 7.01%
   * - SRAM clock pins, the kit's model
     -
     - 4.16 mW (22.87 mW in release 1.3)

The SRAM gates and the idle bound did what they were for. The cells' targets were missed after five kept levers
and four rejected ones (run 23), and the goal with them. What stays is mostly the work itself: at C = 6 the five
working multipliers and the operand preparation issue in every slot of the frame, so their registers clock in
nearly every cycle and their trees switch with new operands, and neither analysis counts glitches that a delay
change could remove. A further cut would need fewer registers or less logic in the multipliers themselves.

Verification
------------

The top-level bench (tb/hornsea_dqc_tb.sv) takes its expected values from the reference model
(model/dqc_model_pkg.sv) and observes only the ports. Its ten runs (eleven from release 1.2) are listed in design.json; together they take
about 20 s in the simulator (22 s with the release 1.1 checks). From release 1.1 the bench keeps its own count of
frozen cycles from the ports and checks STALL_CYCLES at the end of every pass, after DONE and after START, for
reads while BUSY, at 0 in the runs without backpressure, and after a core reset, and it checks that 0x040 refuses
every write. The unit bench of the pass sequencer shortens the count to four bits to reach saturation, and
``make unit-benches`` runs it with the register file's. The unit benches in tests/unit/ check each unit alone with random freezes and their
own reference arithmetic, for N = 2, 3 and 4 where the unit has the parameter.

Sign-off's mutation check draws 30 mutants over all modules and 20 in control logic. On the frozen RTL the bench
catches 27 of 30 and 19 of 20 (run 04 in runs/), and the runs cover 98.2% of the RTL's lines and 97.8% of its
branches. One survivor of an earlier draw, a partial-quotient TREADY left open for one cycle after the pass's last
beat, got a directed test in the ``stall_sweep`` run. The four that survive now change nothing that the
specification lets a user see:

- a constant input of the write-back select of extension-inverse register 15, which only the multiplier writes;
- the reset value of the bridge's acknowledge synchronizer, which matters only for an APB reset shorter than its
  minimum length, since the core drops the acknowledge within a few core cycles of the request falling;
- a candidate of the operand pre-sum for multiplier 0, whose two-limb sums never reach that multiple of p;
- the enable of a parity tag in the operand preparation, which only ever reloads the value that it holds.

No test can tell these apart from the design, and they are listed here rather than answered with a test.

On the sources of release 1.1 the same draw catches 27 of 30 and 18 of 20 (run 10). The fifth control survivor is
a mutant of the extension inverse's odd-limb select that run 08 set aside by sign-off's rule for reads that no
output uses; in this run that analysis ended before it decided. No mutant of the draw falls in the new logic, so
nine fault patches in eco/faults/ plant its likely faults, each of which sign-off's fault check sees fail: seven
fail the bench and two, a count that wraps and one that counts outside a pass, fail the unit benches, since the
ports can't show them within a bench run.

A second draw (``--seed 2``, run 11) has no mutant in the new logic either, and caught 24 of 30 over all modules
(under the bar of 26) and 18 of 20 in control. Its eight survivors lie in release 1.0's logic. Two got better
tests after the release, and the bench now catches 24 of 30 and 20 of 20 of that draw (run 12):

- a term of the combiner's landing stall held at 1 halves the row rate, which the workload, ``c1`` and ``codd``
  runs now measure against max(2C, 12) cycles;
- a port reset synchronizer without reset leaves the stream handshakes open after ``rst_n`` falls, which every
  core reset now checks before the next ``clk`` edge.

The sixth, bit 19 of a carry in the inverse multiplier's estimate tree held at 1, adds 2^20 to the carry-save
sum of the quotient estimate whenever that carry would be 0. The estimate then rises by one where the low 35 bits
of the sum lie within 2^20 of a carry, and the product is wrong only where the estimate was already exact. That
takes a product a b = 4kp - j with 1 <= j <= 4k and k at most 13,617, so one operand must be small. An earlier
note put this at one operand pair in 2^16; none of 400,000 random pairs gives one. From release 1.2 the
``inverse_carry`` run picks the last two points of each batch so that limb 0 of P_254 and P_255, which the
inverse unit multiplies in its fourth instruction, are 4 and p - 1 in batch 0 (4p - 4) and 7 and 1150437669 in
batch 1 (4p - 1). It fails on the mutant and passes on the design. With it the bench catches 25 of 30 of the second
draw and 20 of 20 in control, one under the bar of 26 over all modules.

The five others, and the odd take of the inverse's DONE state from the first draw (the odd-limb select that run 08
set aside), were given to the equivalence checker (``make mutant-proofs``). Each mutant is a patch in
tests/cases/mutants/ on the sources of release 1.1. The checker compares the patched RTL with the synthesized
netlist of release 1.1 at every output port and every SRAM input pin, from a reset of both domains, with registers
left free and ``test_mode`` and ``scan_en`` at 0 as in functional use. The same job first proves the netlist equal
to the unpatched RTL, and each proof gets 900 s.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Checker
     - Result
   * - port reset bypass, acting only with ``test_mode`` at 1 (second draw)
     - equivalent
     - proved invisible in functional use
   * - early load of the batch inverter's even chain register during a freeze (second draw)
     - no answer at 900 s and at 2,400 s
     - unproved
   * - quotient parity tag of the operand pre-sum held at 1 (second draw)
     - no answer at 900 s and at 2,400 s
     - unproved
   * - odd take in the inverse's DONE state inverted (first draw)
     - no answer at 900 s and at 2,400 s
     - unproved
   * - frame counter that never rests (second draw)
     - not equivalent: a point SRAM's address differs 4 cycles after reset
     - free at the ports, costs idle power
   * - partial-quotient TREADY that drops after each beat (second draw)
     - no answer at 2,400 s; not equivalent in simulation
     - caught by the bench's TREADY check

- The frame counter that never rests keeps stepping while the block has no work, and no port shows it. The
  SRAM pins hold through the idle windows of the ``idle``, ``workload`` and ``c1`` runs, with the mutant as
  without it (with BUSY at 0, with streams empty in a pass and after the last quotient). Work that comes after an
  idle spell waits until the running counter reaches cycle 0 of a frame, at most F - 1 = 11 cycles, so the
  workload run's quotients leave 10 cycles later and every run still passes. The interface specification gives
  the row rate and no latency, so the mutant is free at the ports. Its cost is idle power. Over the 4,000 idle
  cycles of the ``idle`` run, the RTL simulation shows no net of the block changing apart from the clock, against
  281,898 bit changes with the mutant, 271,234 of them in the operand preparation. The idle ratio is measured on
  the design's layout only, so no check of ours puts a figure on this cost.
- The TREADY drop broke no sentence of the old specification, which said only when beats are accepted. The
  interface specification (section Partial-quotient stream) now states exactly when ``s_axis_pq_tready`` is 1,
  from the two-entry buffer, the register of the final add and the output stage, and the bench holds every
  cycle of every run after power-on to that rule. It keeps each state of those three that the ports allow and
  fails in the first cycle in which no state gives the TREADY and TVALID that it sees. Two things are left open
  because no port shows them: the cycle in which a pass opens, anywhere between the setup phase of its START
  write and the response, and the cycles in which a held partial quotient is added. TREADY is therefore open to
  both values in about 25 cycles around each START, and in 181 other cycles of release 1.2's runs, where an
  add hides behind a waiting quotient (159 of them in the ``backpressure`` run). It is fixed in every other
  cycle. On the mutant every run of releases 1.0 and 1.2 fails one cycle after the pass's first beat (``c1``:
  "s_axis_pq_tready is 0 where the buffers give 1 (1 of 768 taken, 0 sent)"), and both releases pass without it.
- The three unproved mutants stay listed as survivors. By reasoning, the early chain load reloads the value that
  the register takes after the freeze, the parity tag reaches only the result tag of t values, which no store
  reads, and the odd take only shortens DONE. None of this is a proof. The even chain register also drives the
  prefix SRAMs' write data, so a proof at the SRAM pins may fail during a freeze even where no port shows it.
  ``make mutant-proofs`` fails on these three until the checker decides.

With the TREADY check, ``signoff run --only mutants --seed 2`` on the sources of release 1.2 catches 26 of 30
over all modules, at the bar, and 20 of 20 in control. The four survivors are the port reset bypass, the early
chain load, the parity tag and the frame counter. The sign-off draw stays at 27 of 30 and 18 of 20.
