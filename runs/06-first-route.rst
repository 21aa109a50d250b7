First clock tree, route and GDS
===============================

The flow went on from the placement in the run record "Placement within the bar" (same scripts before the tree)
through the clock tree, setup and hold repair at both corners, global and detailed routing on M1 to M7, fill and
the GDS merge, in 9.5 minutes on 8 threads from synthesis. Figures below are from the flow's reports after
extraction, and from our clock script.

Clock tree
----------

Each clock port drives only its gates and one root buffer for its ungated registers, so the trunk to the five
regional gates is one short net inside the fence at the core_clk pin. Each gate output and root buffer has a
separate tree, the earlier branches get buffers until they match the latest one, and each SRAM hangs on a leaf
buffer of its own.

A first tree from the stock builder put the host and download gates 180 ps from the port, and our first trunk
without a skew bound left 132 ps of skew inside one region. The tree builder's estimates read the long upper
levels about twice as slow as extraction, so the tree step reads the kit's extraction rules for its estimates.

::

    core_clk latencies at the slow corner, parasitics extracted from the routed layout
    region     gate                                   clk_ps    gclk_ps
    north      u_clock_ctrl.u_gate_north.g_x4.u_icg     24.7       66.8
    south      u_clock_ctrl.u_gate_south.g_x4.u_icg     24.7       63.9
    switch     u_clock_ctrl.u_gate_switch.g_x4.u_icg    24.7       62.3
    host       u_clock_ctrl.u_gate_host.g_x4.u_icg      24.7       62.3
    download   u_clock_ctrl.u_gate_download.g_x4.u_icg  24.7       62.3

=====================  ===========  ===========  ===========
Figure                 SS           FF           Limit
=====================  ===========  ===========  ===========
Trunk to the gates     24.7 ps      12.4 ps      150 ps
Spread of the trunk    0.0 ps       0.0 ps       20 ps
Insertion              225.7 ps     127.9 ps     350 ps
Skew                   78.0 ps      39.2 ps      80 ps
Flops behind gates     96.6%        96.6%        90%
=====================  ===========  ===========  ===========

Skew at SS comes within 2 ps of its limit. The host branch (225.7 ps) and the ungated branch (147.7 ps) set it.

The clock script read these figures with no wires, because the extraction did not reach its timer (run record
"Second routed layout and whole sign-off run").
With the wires, this layout gives 283.5 ps of insertion and 31.0 ps of skew at SS.

Timing and routing
------------------

=================================  ===============================
core_clk setup / hold at SS        +10.2 ps / +20.1 ps
core_clk setup / hold at FF        +210.2 ps / +6.3 ps
Total negative slack               0 at both corners
Global route overflow              274 tracks on 256 gcell edges over the adjusted capacity, none short
                                   of real tracks
Detailed route                     343 violations left after 7 rounds (DRT-9910), then 0 after the
                                   closure stage
Antenna                            0
Standard cells                     130,723 (19,117 um2), 63% utilization
SLVT share                         5.1%
=================================  ===============================

All 343 violations sit on M4 at the right-hand pin column of ``u_cmdq_dl.u_store.u_macro`` (flipped FN, pins at
x = 43.3 um), between signal wires leaving its pins and the macro's M4 supply pins. They are 131 metal spacing,
105 end-of-line, 53 end-of-line keep-out, 53 corner spacing and 1 cut spacing violations. An earlier run of the
same scripts, with that macro 72 nm further west, closed with none. Four further calls of the router in the same
routing process changed nothing, while a fresh router process that read the routed database and went on from its
wires left 61 after one call and none after two, with every signal wire still on M1 to M7. That fresh process is
now the route closure stage (``flow/route_closure.tcl``). The layout below and the sign-off run in the run record
"First whole sign-off run" are from the flow with it. Setup and hold slack did not move.

The stock final report read 4.26% and 4.09% of worst static drop on the two rails with its default activity,
against the 2.5% limit. That figure does not use the workload's power, so the sign-off command's drop is the one
to judge.

.. image:: images/final-r1.png
   :width: 640
