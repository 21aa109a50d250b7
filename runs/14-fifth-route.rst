Fifth routed layout
===================

R5 is the layout of the same RTL and synthesis as R4 (113,957 cells, commit c9c0217), with two floorplan changes
that answer R4's two misses (record "Fourth layout attempt"). It was built with ``make final check-floorplan`` on
8 threads in the working tree (commit 177ebed), at the same outline and with R4's other settings.

Causes
------

**Wake path.** R4's worst path at placement, -37.8 ps, ran from ``dl7_rx_valid`` (south edge, x = 249 um)
through eight levels of the south region's wake request to ``u_clock_ctrl.gate_enable[1]``, the south wake flop.
That flop sat in the fence beside its gate at the core_clk pin, at x = 6 um. The last 160 um of the path were
a repair buffer, two repair inverters and a 96 um wire of 17 fF, which gave the flop's D pin a 73 ps slew and a
42 ps setup time. The flop ``region_en[1]``, with the same input and no fence, sat at x = 122 um and met by
+7.6 ps on the same logic. R3 met the same path by +39 ps with two OR5 gates fewer on it, as synthesis happened
to build the request's OR tree, so the fence left the path little margin whichever tree synthesis built. The
enable that the wake flop drives has about 500 ps to spare (the specification's wake enable path), so the wake
flops and their inverters now leave the fence, where only the five gates stay, and the floorplan check holds
each within the specification's 250 um of its gate.

**Route.** All 58 of R4's stuck violations lay within 0.5 um of ``u_cmdq_dl``'s pin edge (x = 43.3 um) and from
its lower corner (y = 106 um) down to y = 95 um: shorts on M2 and M3 between the queue's ``rdata_out`` nets,
which turn south along the macro's side there, and the nets of cells placed right below the corner, such as the
queue's prefetch ring. A soft keep-out, 5 um wide and 10 um deep, now lies beyond the end of every pin edge that
faces into the core, the same area where the global router's corridor already halves M2 to M4.

Results
-------

======================================  ==============  ==============
Stage                                   R4              R5
======================================  ==============  ==============
Placement, core_clk setup (ideal)       -37.8 ps        +38.2 ps
Clock tree, SS setup (estimate)         -15.5 ps        +1.5 ps
Clock tree, FF hold (estimate)          -8.3 ps         +2.6 ps
Global route overflow (adjusted)        553 tracks      536 tracks
Route closure calls                     58 in each of   59, 59, 3, 3,
                                        six calls       2, 0
Port buffer ECO                         not reached     0 ports
======================================  ==============  ==============

The route closed in the sixth and last call that the closure stage allows. The remaining violations of the
third to fifth calls were M2 spacing faults beside the same corner (x = 41 um, y = 94 to 99 um).

The flow's report after extraction, on the final database:

=================================  =================================
core_clk setup / hold at SS        +28.6 ps / +23.0 ps
core_clk setup / hold at FF        +225.2 ps / +5.4 ps
Worst hold at FF                   +3.6 ps (probe_clk, ``scan_in[18]``)
fab_clk, cfg_clk, probe_clk at SS  +239.8, +760.6, +741.0 ps setup
Cells after routing                136,544 standard cells, 19,995 um2
=================================  =================================

The worst setup path at SS runs inside the switch again, from ``u_switch.header_flits[98]`` to
``u_switch.g_output[2].g_credit.sent[15]``. The wake paths, timed on the final database at SS with the extracted
parasitics:

==========  ==========================  =========================  ===================
Region      Request to wake flop (ps)   Wake flop to gate (ps)     Flop to gate (um)
==========  ==========================  =========================  ===================
north       +105.0                      +286.7                     167.0
south       +49.3                       +258.7                     212.5
switch      +91.2                       +253.6                     145.0
host        +199.7                      +445.4                     9.1
download    +250.1                      +386.9                     24.2
==========  ==========================  =========================  ===================

Distances are between the cells' origins along the axes, as the floorplan check measures them. The floorplan
check passes on R5's placement and refuses both of its bad cases.

.. image:: images/final-r5.png
   :width: 640
