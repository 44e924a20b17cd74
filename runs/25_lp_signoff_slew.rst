Run 25: second whole sign-off of release 1.4, stopped on four slew pins
=======================================================================

The layout of run 24 with the recovery's slew and capacitance round (final DEF b2f51cf811f1..., commit
62f791a, six cores, ``--record``) passed every check up to the electrical one, which found four
pins over the 320 ps slew limit at SS, where run 24 had 31 (25/signoff_items.txt):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 552 s
           fail slew/func/SS: 4 pins over; worst _090708_/Y 0.3273 ns (at most 0.32), _090701_/Y 0.3248 ns (at most 0.32)

The flow's own extraction had read these four under the limit, so its round gave them no cell back. Sign-off's
slews on them were up to 2.3% higher. The run was stopped there, with setup, hold, LVS, the frozen check and the
bench passed, since every later check would be run again on the mended layout.

The recovery now judges the swapped drivers against 290 ps, 10% under the cells' limit, in the ECO session only.
Run 26 is the layout built with it.
