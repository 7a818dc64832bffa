Run r02: first full-size synthesis and placement
================================================

The whole detector at LANES = 4 was synthesized and placed with the flow
of commit f752268 (``make place``, 8 threads). Synthesis maps for delay
(ABC ``dch; map -B 0.9``, Kogge-Stone adders, Booth multipliers) onto
LVT, RVT and SLVT cells, with flops in LVT.

.. table:: Size

   =================================  ================
   figure                             value
   =================================  ================
   cells after synthesis              156,248
   of which buffers and ties          6,681
   flops                              17,181
   clock gates                        306
   standard cell area                 19,475 um2
   die                                278.64 x 185.76 um
   utilization at the floorplan       53.1%
   placed cells, taps aside           158,027
   utilization after placement        54%
   =================================  ================

The plan expected about 50,000 placed cells. The count is three times that,
and 149,567 logic cells stand just below the sign-off bar of 1.5 x 100,000.
The arithmetic is the cause, not the mapping: about 25,000 XOR and 5,600
majority cells come from the partial products of the lanes' 32 multipliers
and the solver's ``G_B s_B``, adjugate and reciprocal multipliers, and
every multiplier stage is registered. Two scratch syntheses of the same RTL
measured what the mapping moves:

.. table:: Synthesis variants (scratch runs, not kept)

   ======================================  ==========  ==========
   variant                                 cells       area um2
   ======================================  ==========  ==========
   flow (Kogge-Stone, ABC with buffering)  156,248     19,475
   Brent-Kung adders                       140,680     18,277
   Brent-Kung, no ABC buffering            133,962     17,762
   ======================================  ==========  ==========

The planned size in the specification was corrected to the measured one,
and the function was neither cut nor padded.

Placement without setup repair missed the 1.0 ns clock by 245 ps. The worst
paths were the first partial-product stage of the lane multipliers, where
one operand flop drove nine Booth rows through a chain of four ``BUFx2``
cells (500 ps of the path)::

   g_lane[3].u_lane.operand_h_q[0][1]  ->  g_lane[3].u_lane.partial_low_q[0][67]
   INVx1  slew 287 ps  125 ps
   BUFx2               137 ps
   BUFx2                87 ps
   BUFx2                94 ps
   ...                          slack -241.69 (VIOLATED)

The solver's ``G_B s_B`` and adjugate partial products followed at -153 and
-147 ps. ``repair_timing -setup`` after the first legalization sized those
drivers and buffer trees and left one endpoint at -0.85 ps, with the
placed area unchanged (26,771 um2 against 26,766).

.. table:: Placed timing at SS, func, ideal clocks, 5% OCV, 30 ps uncertainty

   ========================  ===========  ============
   run                       WNS          TNS
   ========================  ===========  ============
   without setup repair      -245.45 ps   -31,068 ps
   with setup repair         -0.85 ps     -0.85 ps
   ========================  ===========  ============

Synthesis took 7 minutes, floorplan 50 s, the power grid 4.3 minutes, scan
replacement 30 s and placement 15.6 minutes. The floorplan check passed
every item, and the 20 chains hold 859 or 860 flops each. A timing-driven
global placement was tried and stopped after 35 minutes of one iteration.
No clock tree was built and nothing was routed in this run.
