Run r08: DRC of the placed layout and the grid's via arrays
===========================================================

To learn the deck's run time and catch grid faults before routing, the
placed database of r07's front end was streamed by ``flow/final.tcl``
(fill and GDS, in a scratch folder) and ``signoff run --only drc`` was run
on it with 4 cores. It took 28 minutes for 107 of the die's 532 windows.
Besides the rules that stock blocks also break, two rules failed, both in
the power grid::

   rule/M6.W.2   189 of 'Max. vertical width of M6 : 640nm' at (81.39, 179.00) ... stock blocks have none
   rule/V6.S.1-2-3  12561 of 'Min. spacing between V6 : 45nm' at (134.46, 114.21) ... stock blocks have none

The V6 markers sit between the two columns of each rail's via stack to the
M9 straps, 34 nm apart. The M6 markers are 0.05 x 0.76 um pads in the
SRAM grid, where a full via array from M5 to an M8 strap 0.8 um wide
leaves an M6 pad taller than the 0.64 um that M6 allows.

``flow/pdn.tcl`` now gives the rail stacks a cut pitch of 0.114 um and the
SRAM arrays at most two rows. The same deck was run on three windows of a
GDS of the grid alone, before and after, clipped around the markers:

.. table:: Markers in the clipped windows

   =========================  ======  =====
   window                     before  after
   =========================  ======  =====
   rail stacks, V6.S.1-2-3    221     0
   SRAM grid, M6.W.2          24      0
   =========================  ======  =====

The clipped windows were only read for these two rules, since clipping
cuts shapes at their edges. The grid change restarts the flow from the
power grid stage.
