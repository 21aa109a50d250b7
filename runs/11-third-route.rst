Third routed layout
===================

R3 is the layout of the RTL with its two changes after freeze, at the frozen outline. It was built from
synthesis to GDS with ``make final`` on 8 threads. Three route runs were made on it, and the third, with a
wider corridor of reduced capacity beside every macro's pin edge, closed.

Changes since R2
----------------

- ``link_tx`` issues replay reads into a two-word replay buffer from the buffer's registered occupancy, and no
  longer from ``tx_ready`` (commit 3c04a04). In R2 the worst path in the flow, at +0.1 ps, ran from
  ``dl5_tx_ready`` through three hold buffers (132 ps) to the read enable of link 5's retry buffer, whose clock
  arrived 46 ps ahead of the mean. The link's unit bench has a new case (``replay_toggle``) in which
  ``tx_ready`` toggles every cycle during a replay, followed by a rate check that replayed words go out every
  cycle. The mutant that keys the read on the buffer's valid flag alone pauses the replay 1,410 times and fails
  it. The link retry model still proves every property with the buffer (652,240 states).
- The scoreboard keeps each die's owner bits as a packed vector (commit 9bfa789). The sign-off RTL reader had
  placed slot ``s`` of the unpacked array at bit ``7 - s`` of its word, and paired the registers by name with
  the netlist's slot ``s``, so 69 registers compared unequal. A simulation of R2's RTL against R2's final
  netlist over the download run showed all 20 owner changes identical in both, for example die 1's slot 0 set
  at 426 ns while slot 7 stayed clear. The packed form is read the same way by both readers, and the
  ``[[retimed]]`` listing was removed.
- ``make check-port-macro`` times, on the synthesized netlist, every path from an input port to a macro pin in
  the same cycle. It finds exactly eight on R2's final netlist (``dlN_tx_ready`` to link N's retry buffer) and
  none on R3's.

Synthesis gave 113,851 cells and 20,559.6 um2 with the macros. The floorplan is unchanged, at 59.4% fill.

Routing
-------

The first route run, with R2's settings, left four violations after the closure stage, all on M4 at the
corner of ``u_cmdq_dl``'s pin edge. Two scripted repairs were tried on that database and failed:

====================================================  ==============================================
Repair                                                Violations after each call
====================================================  ==============================================
Tear up and reroute the nets at the violations        4, 2, 2
Move the nearest cells and reroute                    3, 15, 50, 1,438 (stopped)
====================================================  ==============================================

The second run widened the 1 um strip of free rows beside each macro's pin edge to 2 um. As a hard blockage it
broke the end caps beside the macros (DPL-0033), and as a soft one it left 56 violations after closure.

The third run (commit 5bac77b) keeps the 1 um strip and gives the global router half the tracks of M2 to M4 in a
5 um corridor beside every macro's pin edge, from 10 um below the macro to 10 um above it. The global route then
sends fewer wires past the pins, and the closure calls went 65, 64, 54, 40 and 0. Global routing left 464
tracks of overflow on 440 gcell edges over the adjusted capacity (262 in R2), none short of real tracks, since
the corridors lower the capacity that the count is taken against. The stock detailed route ended with 345
violations, all but five on M4. The port-buffer ECO found no port left without a buffer.

Timing
------

The flow's report after extraction, on the final database:

=================================  =================================
core_clk setup / hold at SS        +19.3 ps / +18.4 ps
core_clk setup / hold at FF        +216.6 ps / +3.7 ps
fab_clk, cfg_clk, probe_clk at SS  +195.7, +760.9, +741.4 ps setup
Cells after routing                136,990 standard cells, 19,954 um2
=================================  =================================

The worst setup path at SS now runs inside the switch, through the credit counter's adders, and no
port-to-macro path is among the worst::

    Startpoint: u_switch.header_flits[66]$_DFFE_PP_
    Endpoint: u_switch.g_output[4].g_credit.sent[15]$_SDFF_PP0_
       0.0  261.5 ^ u_switch.header_flits[66]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      74.4  789.0 v _164582_/SN (FAx1_ASAP7_75t_L)
      18.4 1105.9 ^ _186368_/Y (AOI221x1_ASAP7_75t_L)
            1125.2   data required time
              19.3   slack (MET)

Hold at FF is the thinnest margin. Its worst path runs from ``lap_rsp_credits[5]`` through the port buffer and
one gate to ``u_lap_port.peer_rsp_limit[5]``, whose clock arrives 24 ps after the mean arrival that the input
is timed from::

    Startpoint: lap_rsp_credits[5] (input port clocked by core_clk)
    Endpoint: u_lap_port.peer_rsp_limit[5]$_SDFF_PP0_
     134.8  134.8   clock network delay (propagated)
            179.6   data arrival time
     158.9  158.9   clock network delay (propagated)
            175.9   data required time
              3.7   slack (MET)

The layout was built twice from the same commits, in the working tree and then from a clean checkout for the
whole run, and gave the same closure calls and the same slacks to 0.1 ps.

.. image:: images/final-r3.png
   :width: 640
