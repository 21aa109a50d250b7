Second routed layout and whole sign-off run
===========================================

R2 is the first layout with the frozen outline and RTL. It was built from synthesis to GDS with ``make final``
on 8 threads, and the whole sign-off run was made on it with ``signoff run signoff/sines_dtm.toml -j 8
--record``. Our checks ran with ``make checks``.

Changes since R1
----------------

- The stitch script puts a buffer between the last flop of every scan chain and its ``scan_out`` pin, which
  R1's electrical check had missed on the fab_clk and cfg_clk chains.
- The clock and power scripts read the extracted parasitics back into the timer. In R1 they had timed the
  clock tree and priced the power with no wires, so R1's clock and power figures in the run records "First clock
  tree, route and GDS" and "First whole sign-off run" are without wires. With wires, R1's layout gives 283.5 ps
  of insertion and 31.0 ps of skew at SS, where the first of those records gave 225.7 ps and 78.0 ps.
- The workload's sustained phase is now a full load. In R1 it lasted until the last probe step, 39.6 us in
  which the links stood idle after the first few hundred cycles, so the regions slept through most of it and
  the full-load figure was 3.79 mW. Every source now sends back to back while the download streams, and the
  phase ends when the download ends (2.1 us). The design is unchanged by this.
- The outline is fixed in the settings (die 279.396 x 141.750 um, core 275.076 x 137.430 um).
- Each macro keeps a 1 um strip of rows free of cells on its pin side.
- The stock detailed route step stops on an unrouted net before saving. A hook now saves the wires, and the
  route closure stage runs each call in a fresh router process until no violation and no unrouted net is left.
- A port-buffer ECO stage runs on the routed database, then one more closure call.

Routing
-------

Global routing left 262 tracks of overflow on 250 gcell edges over the adjusted capacity, none short of real
tracks. The stock detailed route ended with 344 violations, again all on M4 at the pins of
``u_cmdq_dl.u_store.u_macro``, and with one open net (``Open`` on M1 at 151.0, 84.6 um). In an earlier run,
further calls in the same routing process gave 359, 354 and 356. One closure call took them from 133 to none,
with no net unrouted.

Before the pin-side strip was added, the same placement up to the tree gave the same 344 violations, but the
closure calls did not converge. The first ended at 651, after a burst of up to 19,739 violations on M2 in the
switch band, and the second reached 99,321 before it was stopped. With the strip, the stock step still left 344,
and one closure call closed the route in each of the three route runs made since. We keep the strip for that,
without a proof that it is the cause.

Hold repair after the tree had removed the input buffers of ``lap_rx_data[29]`` and ``lap_rx_data[30]``, which
then met logic directly. A first sign-off run of the slack and electrical checks found them::

    OPEN  electrical   12 of 13 items passed, 994 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: lap_rx_data[29], lap_rx_data[30]
    PASS  slack        48 of 48 items passed, 997 s

The ECO stage puts a buffer beside each such pin. It also took ``scan_mode``, which meets logic directly too
but which sign-off did not flag. The first version of the stage left the logic on the net named after the port,
so the netlist joined the buffer's output to the port, and the whole run's structure check failed on undriven
buffer inputs and fighting drivers. The port now keeps its net, and structure passes.

Timing and clock
----------------

=================================  ===============================
core_clk setup / hold at SS        +0.1 ps / +24.0 ps
core_clk setup / hold at FF        +198.2 ps / +6.2 ps
fab_clk, cfg_clk, probe_clk at SS  +222.3, +709.4, +716.6 ps setup
Total negative slack               0 at both corners
Standard cells                     131,499 (19,154 um2)
=================================  ===============================

The worst setup path runs from ``dl5_tx_ready`` to the read enable of link 5's retry buffer, with three hold
buffers (132 ps) that the SRAM's 50 ps hold needs at the fast corner::

    751.9   input external delay (470 ps after the mean clock arrival of 281.9 ps)
   1097.9   hold22431/Y (BUFx2_ASAP7_75t_R)
   1098.5   u_link5.u_rb.u_macro/ren_in (fakeregfile_64x64)
   1098.4   data required time (SRAM clock at 235.4 ps, 50 ps setup)
      0.0   slack

=====================  ===========  ===========  ===========
Clock script           SS           FF           Limit
=====================  ===========  ===========  ===========
Trunk to the gates     27.0 ps      13.9 ps      150 ps
Spread of the trunk    0.4 ps       0.4 ps       20 ps
Insertion              288.5 ps     183.5 ps     350 ps
Skew                   33.4 ps      38.4 ps      80 ps
Flops behind gates     96.6%        96.6%        90%
=====================  ===========  ===========  ===========

Power and our other checks
--------------------------

The power script read the workload run of the routed netlist at TT with the extracted wires. The full-load
window is the sustained phase (2,360 to 4,466 ns) and the idle window 3,000 core cycles from 42,545 ns::

    group                 full_mw      idle_mw
    sequential            28.0091       1.0469
    combinational          7.9956       0.0638
    clock                 13.9149       0.9214
    macro                 72.6483       1.8046
    standard cells        49.9195       2.0321

    PASS idle_power_pct 4.1 (max 15.0)

=========================  ==============  ==============
Power at TT                R1              R2
=========================  ==============  ==============
Full load, standard cells  3.79 mW         49.92 mW
Idle, standard cells       1.88 mW         2.03 mW
Idle share                 49.7%           4.1%
=========================  ==============  ==============

The R1 figures are those of the run record "First whole sign-off run", and had neither wires nor a full load. In
idle every regional gate is off, and what remains is the ungated branch (731 flops, most of them the links'
status sideband capture), the fab_clk, cfg_clk and probe_clk domains, the trunk and leakage.

SLVT is 3.0% of the cells, all 19 scan chains shift, no control output is unknown after reset in the RTL or the
routed netlist, and the floorplan check passes with 53.1% at the floorplan. The bad-input case of each check
was seen to fail as it must.

Whole sign-off run
------------------

=============  ========  ==========================================================================
Check          Result    Note
=============  ========  ==========================================================================
lock           PASS
size           PASS
design         PASS
structure      PASS      38 unread inputs listed with reasons
bench          PASS      15 of 15 runs
placement      PASS
grid           PASS
coverage       PASS      98.1% of lines, 93.4% of branches (figures from a coverage run alone)
equiv          PASS      compared with scan_en and scan_mode at 0, scan_out not compared
crossings      PASS      shift mode not searched
lvs            PASS      SRAMs taken as their LEF pins; ASAP7 has no device-level deck
macros         PASS
electrical     FAIL      13 of 14: every electrical item passed, and the stale pending row for the
                         scan_out buffers failed; a run of electrical alone without the row passed
                         13 of 13
parasitics     PASS
slack          PASS      48 of 48 items, both modes, every corner
corners        PASS
gatesim        PASS      18 of 18, the bench on the synthesized and final netlists
power          PASS
drc            PASS      3 of 3
mutants        PASS
ir             PASS
routing        PASS
rtl            FAIL      4 of 6, see below
=============  ========  ==========================================================================

::

    FAIL  rtl          4 of 6 items passed, 7837 s
            fail registers: 73 of 22951 registers' next states differ from the RTL: u_scoreboard.slot_owner[0][0],
              u_scoreboard.slot_owner[0][1], u_scoreboard.slot_owner[0][2], u_scoreboard.slot_owner[0][3],
              u_scoreboard.slot_owner[0][4] and 68 more
            error macros: 1 of 1886 macro inputs are undecided, with differences elsewhere: u_link7.u_rb.u_macro/ren_in

The rtl check compares the final netlist with the RTL register by register. The 73 registers that differ are
the 72 bits of ``u_scoreboard.slot_owner``, a one-bit array of 9 dies by 8 slots, and ``stage_owner``, whose
next state reads that array. Against that, the flow's equivalence check proves the placed netlist equal to the
RTL, sign-off's equiv proves the final netlist equal to the synthesized one, and the bench passes on both
netlists from random starts. The two-bit array ``slot_status`` of the same shape, written in the same loop,
is proved. We have not found the cause. The differences cover every bit of a single one-bit array, which points
at how the check pairs that array's bits with the netlist's registers. That is not shown, so both items stand in
``signoff/pending`` without the 'tool:' mark. The proof left another 9,455 registers undecided, most of them in
the eight links.

The timing audits of both modes at the slow corner, which the clocks, sdc, constrained and exceptions checks
read, had run for over two and a half hours on one core each when this record was written, and had gone
through about two thirds of the ports' first pass. Those four checks, goals, faults and record had not
reported, and the run did not reach its end. The same audits took 14 minutes on the placed netlist
without parasitics in CI's early run, where sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3)
passed. A separate run of placement, goals and faults on R2 gave::

    PASS  placement    4 of 4 items passed, 99 s
    ERROR goals        1 of 2 items passed, 0 s
            error bench_download_packet_cycles: this run measured no figure bench_download_packet_cycles
            pass die_area_um2: 39604 (at most 39605)
    N/A   faults       no [[fault]] is listed for this run

The goal on the download figure needs the bench in the same run, so only the whole run can judge it. A run of
electrical alone, after the stale pending row was removed, passed 13 of 13. ``runs/signoff.csv`` is not
written, because only a finished whole run with ``--record`` writes it.

.. image:: images/final-r2.png
   :width: 640
