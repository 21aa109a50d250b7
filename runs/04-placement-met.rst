Placement within the bar
========================

This run took the RTL after the second round of timing fixes (run record "Placements after the first RTL fixes")
and ``OUTSTANDING`` = 8 through synthesis, floorplan, power grid, scan swap and stitch, and placement with ``make
place check-floorplan``, in 3 minutes 10 seconds on 8 threads.

Figures
-------

=================================  ===============================
Synthesized cells                  109,473 (61,216 logic, 22,947 flops, 25,286 buffers and inverters, 8 clock
                                   gates, 14 macros)
Placed instances                   122,400 standard cells, 5,681 physical, 14 macros
Threshold mix (placed)             RVT 80.8%, LVT 14.7%, SLVT 4.5%
Die / core                         279.0 x 141.8 um / 274.7 x 137.4 um
Utilization                        53% at the floorplan, 60.3% after placement
core_clk WNS / TNS at SS           -11.2 ps / -14.4 ps
fab_clk, cfg_clk, probe_clk WNS    +220.5 ps, +730.6 ps, +742.0 ps
Hold at SS, before the tree        -11.0 ps
=================================  ===============================

Timing was read at SS, 0.63 V, 100 C with 5% OCV, setup uncertainty and ideal clocks. Hold is repaired after
the clock tree, which this flow does not build yet.

::

    -11.2  dl3_rx_valid -> u_clock_ctrl.gate_enable[0]
     -1.0  u_link6.si_init_q -> u_link6.frame_cmd[3]
     -0.7  u_link6.si_init_q -> u_link6.frame_rsp[2]

The worst path is the planned wake path from a far link's receive valid pin to the north gate's wake flop at the
west edge. It gets 443 ps less the flop's setup, because the input delay of the die links is 470 ps, and it
crosses most of the core width. The next paths miss by about 1 ps.

The floorplan check passed on this layout and refused its turned-macro case.

.. image:: images/placement-p5.png
   :width: 640

What was not run
----------------

Clock tree, routing, extraction and the whole sign-off were not run on this layout. The wake path figure rests on
ideal clocks, while the wake flop is clocked about 200 ps after its gate on the real tree.
