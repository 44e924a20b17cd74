Run 22: where release 1.3's power goes over the steady window
=============================================================

Release 1.3's layout (final DEF 98bf77f99267..., ``make metal-final``) was judged by sign-off's power and drop
checks with the limits of release 1.4, which take power over the workload's steady window (quotients 512 to 1280
at C = 6, 11,726.7 to 20,417.4 ns of the ``workload`` run) at TT and 943 ps (``make metal-power-reference``,
signoff/hornsea_dqc_lp_reference.toml, commit 66c1974). The own idle check ran on the same layout
(``make metal-idle``), and ``make metal-power-breakdown`` split both by class and unit (commit 883e91f). Neither
simulation has cell delays, so neither counts glitches.

.. code-block:: text

   power total 79.02 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 2.5273 % (at most 3), 17.7 mV at u_combiner.u_alpha_high.u_macro (9.44, 120.624)
   ir drop/VSS 2.2276 % (at most 3), 15.6 mV at u_combiner.u_alpha_high.u_macro (9.44, 120.24)

Sign-off's sequential, combinational and clock groups give 27.06 mW of standard cells, and the own check 27.18 mW
under load and 2.88 mW idle (10.59%). The two differ by 0.5%, not by glitches (design review, row P1).

.. list-table:: Power by class, mW (22/classes.txt)
   :header-rows: 1

   * - Class
     - Sign-off
     - Own, load
     - Own, idle
   * - SRAM clock pins
     - 22.87
     - 22.87
     - 22.82
   * - combinational switching
     - 8.12
     - 8.22
     - 0
   * - register clock pins
     - 5.43
     - 5.40
     - 1.12
   * - combinational internal
     - 5.15
     - 5.20
     - 0
   * - clock tree buffers and nets
     - 3.46
     - 3.45
     - 1.57
   * - register data, internal
     - 2.66
     - 2.66
     - 0
   * - register outputs, switching
     - 1.57
     - 1.58
     - 0
   * - SRAM leakage
     - 1.03
     - 1.03
     - 1.03
   * - clock gates
     - 0.36
     - 0.36
     - 0.08
   * - hold buffers
     - 0.21
     - 0.21
     - 0
   * - cell leakage
     - 0.10
     - 0.10
     - 0.10

The 28.00 mW of SRAM analysis power from the limits comes on top of every column. By unit (22/units_traced.txt),
the batch inverter's cells draw 16.3 mW and the combiner's 6.0 mW under load, the clock tree 3.5 mW, and no other
unit more than 0.4 mW.

What decides the levers:

- The SRAMs see every edge of ``clk``: the kit's view charges 2.86 mW a macro whatever the enable, idle as under
  load. Each alpha bank is enabled in 47.6% of cycles, each point, prefix and row-sum bank in 8.0 to 8.3%
  (22/srams.txt), so gating each macro on its enable keeps about 4.2 mW.
- 136 clock gates clock 8,914 registers, closed in 60.6% of the cycles under load (weighted by registers) and
  99.8% idle. The least efficient are the stage gates of the five multipliers and of the operand preparation,
  closed in 1.3 to 4.7% of cycles, since at C = 6 every product slot of the frame is used (22/clock_gates.txt).
  Two inferred gates in the combiner, of nine registers each, never close.
- 789 registers are on the ungated ``clk`` and 91 on ``pclk`` (22/ungated_registers.txt). Apart from 106 spare
  flops they are counters, selects and flags with an enable and a synchronous reset or clear, which synthesis
  built with hold multiplexers: about 1.3 uW each in every cycle, idle too.
- The cells are LVT but for 2,446 SLVT cells. The kit's RVT views charge about 13% less internal power per edge
  in flops and about 25% less in gates and buffers.

Not measured here: glitch power, which neither analysis counts, and power at other corners.
