Whole run of R3 from a clean checkout
=====================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` was run in a fresh clone of commit 5990420, with an
empty ``build/``. It synthesized the RTL, built R3 to GDS, then ran the whole sign-off command beside our checks,
the views, the reports and the views' read-back. The layout came out the same as in the record "Third routed
layout", to 0.1 ps of slack.

A first attempt, in a clone of commit ce5988b, was lost. A release run had been started beside it on the same
build, and with two sign-off processes (9.3 GB resident each), their timers and our checks, the machine ran out
of memory 16 minutes into the sign-off run. The kernel stopped the whole run's sign-off process after crossings
had passed, and the release run was then stopped as well. Our checks, the views and their read-back had
finished in that attempt, and their figures equal those below. Since then only one sign-off run is started at a
time, at ``-j 6``.

Sign-off
--------

The run took 3 hours 28 minutes and ended with::

    SIGNOFF FAIL sines_dtm (not signed off): 22 passed; failed: rtl; open: clocks, sdc, constrained, exceptions;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============  ========  ==========================================================================
Check          Result    Note
=============  ========  ==========================================================================
design         PASS      14 of 14
size           PASS
placement      PASS
structure      PASS      38 unread inputs listed with reasons
grid           PASS
crossings      PASS      shift mode not searched
equiv          PASS      scan_en and scan_mode held at 0, scan_out not compared
lvs            PASS      SRAMs taken as their LEF pins (ASAP7 has no device-level deck)
electrical     PASS      13 of 13
parasitics     PASS
slack          PASS      48 of 48, see below
corners        PASS      11 of 11
coverage       PASS      98.1% of lines, 93.5% of branches
bench          PASS      15 of 15
macros         PASS      15 of 15
routing        PASS      no router violation
power          PASS      55.7 mW over the workload at TT, 49.4 mW of it in the SRAMs' Liberty
ir             PASS      1.58% (11.1 mV) static drop
gatesim        PASS      18 of 18
drc            PASS      3 of 3
mutants        PASS      90% of all, 75% of control (before the bench additions below)
rtl            FAIL      512 of 23,835 registers differ, see below
clocks         OPEN      the SS timing audit stopped at its 180-minute time-out, a pending row
sdc            OPEN      as clocks
constrained    OPEN      as clocks
exceptions     OPEN      as clocks
goals          PASS      die area 39,604 um2 (at most 39,605), download 9 cycles a packet
lock           N/A       the clone had no locked limits beside it; ``--only lock`` in the working
                         tree passes
record         N/A       14 figures written to ``runs/signoff.csv`` (this run used ``--record``)
=============  ========  ==========================================================================

.. table:: Slack from the slack check, in ps

   ======  ==============  ==============  ==============  ==============
   Mode    Setup at SS     Hold at SS      Setup at FF     Hold at FF
   ======  ==============  ==============  ==============  ==============
   func    +28.5           +22.2           +212.2          +5.4
   shift   +344.0          +22.2           +603.0          +5.4
   ======  ==============  ==============  ==============  ==============

The worst setup end point at SS is ``u_link4.u_tx.tx_data[19]``, and the worst hold at FF is
``u_lap_port.peer_rsp_limit[5]``, from ``lap_rsp_credits[5]``, as in the flow's report (+3.7 ps there).

rtl
---

::

    FAIL  rtl          5 of 6 items passed, 8227 s
            fail registers: 512 of 23835 registers' next states differ from the RTL: u_clock_ctrl.gate_enable[3],
              u_clock_ctrl.region_en[3], u_cmdq_dbg.u_prefetch.ring[0][0], ... and 507 more
            note: 288 registers of the RTL have no partner: u_scoreboard.slot_state[8][14], ...
            note: 292 registers of the final netlist have no partner: u_cmdq_dbg.u_prefetch.write_ptr, ...,
              u_scoreboard.slot_state[0][0][0] and 287 more

The points list names the cause. ``slot_state`` and ``slot_status`` are two-level unpacked arrays of 2-bit
words. The check's RTL reader names their bits per die and flat bit (``slot_state[8][14]``), our netlist per die,
slot and bit (``slot_state[0][0][0]``), so none of their 288 registers found a partner. The four two-deep FIFOs
keep a write pointer register that never leaves 0, which our netlist keeps and the reader removes. Every
differing register (``timer``, ``slot_owner``, ``tag_ready``, ``retirable``, the four FIFOs' rings and two clock
gate enables) lies in the cone of those registers. The equivalence check of the same final netlist, which does
not pair registers by name, proves it equal to the RTL. The RTL now packs both arrays per die and gives a ring
of one entry no pointer registers (commit c9c0217), and the check then passes on R4's placed netlist (record
"Fourth layout attempt").

Our checks
----------

All passed in the whole run, each with its bad input refused.

==============================  ===============================================  ==================
Check                           Result                                           Limit
==============================  ===============================================  ==================
Trunk to the five gates (SS)    26.4 to 27.2 ps, spread 0.8 ps                   150 ps, 20 ps
Insertion and skew (SS)         286.7 ps, 37.8 ps                                350 ps, 80 ps
Insertion and skew (FF)         180.9 ps, 38.7 ps                                350 ps, 80 ps
core_clk flops behind gates     96.8%                                            at least 90%
Port registers from the mean    13.8 ps at SS, 18.6 ps at FF (core_clk)          30 ps
Clock-pin slew (TT)             27.9 ps (core_clk), 24.0, 18.4 and 23.2 ps       60 ps
Idle against full-load power    4.1% (2.12 mW against 52.10 mW, TT)              15%
SLVT share                      5.3% of cells                                    35%
Scan shift                      19 of 19 chains, no wrong bit                    every chain
Unknown outputs after reset     none of 103 control outputs, RTL and netlist     none
Final netlist against the RTL   equivalent                                       equivalent
Floorplan                       passed, 54.8% at the floorplan                   the floorplan rules
==============================  ===============================================  ==================

Full-load power is 52.1 mW of standard cells and 72.7 mW of SRAM, which rests on the macros' typical view and
is an estimate. The full window runs from 2,360.0 to 4,465.6 ns of the workload, the idle window from 42,545.0 to
45,371.0 ns.

The trunk and gate report at SS (``reports/clock_slow.rpt`` among the views)::

    region      gates   clk_min_ps   clk_max_ps  gclk_max_ps
    north           1         27.2         27.2         70.6
    south           1         26.7         26.7         70.2
    switch          1         26.8         26.8         66.6
    host            1         26.4         26.4         74.6
    download        1         27.1         27.1         77.6

    branch        flops   macros     min_ps     max_ps
    north          7580        8      262.2      280.5
    south          7580        8      263.1      281.3
    switch         3899        0      258.3      268.9
    host           2528        6      261.0      286.7
    download        539        4      248.9      266.7
    free            731        0      269.8      276.4

The power report at TT (``reports/power.rpt``)::

    full window: window 2360.0 ns (sustained_start_ns) to 4465.6 ns (sustained_end_ns)
    idle window: window 42545.0 ns (idle_start_ns) to 45371.0 ns (idle_end_ns)

    group                 full_mw      idle_mw
    sequential            29.3005       1.0586
    combinational          8.0659       0.1017
    clock                 14.7299       0.9566
    macro                 72.6538       1.8046
    standard cells        52.0962       2.1170
    the macro row rests on the SRAMs' typical-only Liberty view and is an estimate

    PASS idle_power_pct 4.1 (max 15.0)

Views and read-back
-------------------

``make views`` wrote every view from the final database, and ``make check-views`` timed the boundary on the
Liberty models inside a netlist that holds the block as one cell, against the flat routed layout, with the
handed-off SDC and undriven ports.

======  ====================  ===================  ================================
Corner  Setup, model - flat   Hold, model - flat   Largest difference
======  ====================  ===================  ================================
SS      -0.88 to +0.02 ps     -14.84 to +0.01 ps   axi_wvalid hold, model pessimistic
FF      -0.52 to +0.18 ps     -7.42 to +0.01 ps    axi_wvalid hold, model pessimistic
======  ====================  ===================  ================================

All 2,561 timed ports are timed on both sides, and no port is optimistic in the model. Only ``axi_wvalid`` differs
by more than 5 ps. Its hold arcs in the slow model are 4.2 ps for rising and 17.4 ps for
falling data at the smallest slews, 13.2 ps apart, which is near the difference. We have not traced which
register and edge set the flat figure, so the difference is not fully explained. The model is the pessimistic
side, so a parent that meets it meets the flat layout.

The slacks in the read-back count from the clock edge at the block's pins, not from the mean register arrival
that the port budgets use, so they are for comparison only.

Release run
-----------

A release run (``signoff run signoff/sines_dtm.toml --release``) was started on the same build beside this
run. It was stopped after 14 checks had passed, because commit 444b4eb changed the RTL after R3 and a release
must be made from a layout that carries it. Release 1.0 has therefore not been made.
