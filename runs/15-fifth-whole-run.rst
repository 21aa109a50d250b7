Whole run of R5 from a clean checkout
=====================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` was run in a fresh clone of commit 6359569, with an
empty ``build/``, beside the locked limits, so that the lock check compared them. It synthesized the RTL, built R5
to GDS, then ran the whole sign-off command beside our checks, the views, the reports and the views' read-back.
The layout came out the same as in the record "Fifth routed layout": the same route closure calls and the same
slacks to 0.1 ps. Nothing else that used much memory ran beside it.

Sign-off
--------

The whole ``make signoff`` took 3 hours 58 minutes, of which the sign-off run took 3 hours 36 minutes, and
ended with::

    SIGNOFF OPEN sines_dtm (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

All that failed stands on the four 'tool:' rows of ``signoff/pending``: the SS timing audit, which those four
checks read, started 33 minutes into the run and was stopped by its own 180-minute time-out, as in R3's run.

=============  ========  ==========================================================================
Check          Result    Note
=============  ========  ==========================================================================
lock           PASS      the copy of the locked limits equals the lock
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
rtl            PASS      7 of 7, see below
macros         PASS      15 of 15
routing        PASS      no router violation, no open, no short
power          PASS      55.7 mW over the workload at TT, 49.4 mW of it in the SRAMs' Liberty
ir             PASS      1.58% (11.1 mV) static drop on VDD, 1.46% on VSS
gatesim        PASS      18 of 18
drc            PASS      3 of 3
mutants        PASS      93.3% of all, 90% of control; the four survivors are those that the
                         specification's Verification section lists as unobservable at the ports
goals          PASS      die area 39,604 um2 (at most 39,605), download 9 cycles a packet
clocks         OPEN      the SS timing audit stopped at its 180-minute time-out, a pending row
sdc            OPEN      as clocks
constrained    OPEN      as clocks
exceptions     OPEN      as clocks
record         N/A       14 figures written to ``runs/signoff.csv`` (this run used ``--record``)
=============  ========  ==========================================================================

.. table:: Slack from the slack check, in ps

   ======  ==============  ==============  ==============  ==============  ==============
   Mode    Setup at SS     Hold at SS      Setup at FF     Hold at FF      Hold at TT
   ======  ==============  ==============  ==============  ==============  ==============
   func    +36.4           +23.1           +228.8          +4.4            +13.2
   shift   +394.7          +23.1           +630.3          +4.4            +13.2
   ======  ==============  ==============  ==============  ==============  ==============

The worst setup end point at SS is ``u_switch.g_output[2].g_credit.sent[15]``, from
``u_switch.header_flits[98]``, as in the flow's report (+28.6 ps there). The worst hold at FF runs from
``scan_in[18]`` to the scan input of ``u_probe_sync.u_core_notice_sync.meta``, the first register of probe chain
18, at +4.4 ps (+3.6 ps in the flow's report). The hold check at a scan input is made in both modes.

rtl
---

::

    PASS  rtl          7 of 7 items passed, 3730 s
            note: not a full proof: 9461 of 75556 compare points rest on 20000 random cycles
              (u_link3.u_rb.u_macro/ren_in, u_link2.u_rb.u_macro/ren_in, u_cfg_regs.crc_north[3] and 9458 more)

The check proves 14,704 of 24,163 registers' next states equal to the RTL, all 1,189 outputs, and every
register's clock and reset. The remaining points rest on 64 random runs of 20,000 cycles with no difference, as
in R2's passing run. No register is left without a partner, so the packed scoreboard arrays and the rings of
one entry without pointer registers (commit c9c0217) end R3's failure.

Our checks
----------

All passed in the whole run, each with its bad input refused.

==============================  ===============================================  ==================
Check                           Result                                           Limit
==============================  ===============================================  ==================
Trunk to the five gates (SS)    26.8 to 27.4 ps, spread 0.6 ps                   150 ps, 20 ps
Insertion and skew (SS)         288.6 ps, 38.9 ps                                350 ps, 80 ps
Insertion and skew (FF)         188.0 ps, 45.0 ps                                350 ps, 80 ps
core_clk flops behind gates     96.8%                                            at least 90%
Port registers from the mean    25.5 ps at SS, 18.8 ps at FF (core_clk)          30 ps
Clock-pin slew (TT)             28.0 ps (core_clk), 26.5, 16.2 and 23.1 ps       60 ps
Idle against full-load power    4.0% (2.12 mW against 52.33 mW, TT)              15%
SLVT share                      5.1% of cells                                    35%
Scan shift                      19 of 19 chains, no wrong bit                    every chain
Unknown outputs after reset     none of the control outputs, RTL and netlist     none
Final netlist against the RTL   equivalent                                       equivalent
Floorplan                       passed, 55.0% at the floorplan, wake flops       the floorplan rules
                                within reach
==============================  ===============================================  ==================

The core_clk port register farthest from the mean at SS is the core reset synchronizer's first stage
(``u_clock_ctrl.u_reset_sync.meta``, 266.9 ps against a mean of 241.4 ps), which R3 had at 13.8 ps from it. The
margin to the 30 ps bound is 4.5 ps there.

Full-load power is 52.3 mW of standard cells and 72.7 mW of SRAM, which rests on the macros' typical view and
is an estimate. The full window runs from 2,360.0 to 4,465.6 ns of the workload, the idle window from 42,545.0 to
45,371.0 ns.

The trunk and gate report at SS (``reports/clock_slow.rpt`` among the views)::

    region      gates   clk_min_ps   clk_max_ps  gclk_max_ps
    north           1         26.8         26.8         70.4
    south           1         27.1         27.1         70.7
    switch          1         27.3         27.3         66.6
    host            1         27.4         27.4         69.3
    download        1         27.4         27.4         77.2

    branch        flops   macros     min_ps     max_ps
    north          7580        8      257.4      275.5
    south          7580        8      262.8      279.7
    switch         3898        0      261.0      268.1
    host           2566        6      249.8      278.3
    download        538        4      271.9      288.6
    free            731        0      276.8      286.7

The power report at TT (``reports/power.rpt``), in mW::

    full window: window 2360.0 ns (sustained_start_ns) to 4465.6 ns (sustained_end_ns)
    idle window: window 42545.0 ns (idle_start_ns) to 45371.0 ns (idle_end_ns)

    group                 full_mw      idle_mw
    sequential            29.4047       1.0645
    combinational          8.0760       0.1003
    clock                 14.8504       0.9530
    macro                 72.6587       1.8046
    standard cells        52.3311       2.1178
    the macro row rests on the SRAMs' typical-only Liberty view and is an estimate

    PASS idle_power_pct 4.0 (max 15.0)

Views and read-back
-------------------

``make views`` wrote every view from the final database, and ``make check-views`` timed the boundary on the
Liberty models inside a netlist that holds the block as one cell, against the flat routed layout, with the
handed-off SDC and undriven ports.

======  ====================  ===================  ==================================
Corner  Setup, model - flat   Hold, model - flat   Largest difference
======  ====================  ===================  ==================================
SS      -2.67 to +0.24 ps     -14.48 to +0.01 ps   axi_rready hold, model pessimistic
FF      -0.54 to +0.10 ps     -7.24 to +0.01 ps    axi_rready hold, model pessimistic
======  ====================  ===================  ==================================

All 2,561 timed ports are timed on both sides, and no port is optimistic in the model. Only ``axi_rready``
differs by more than 5 ps (R3's views had ``axi_wvalid`` there, by 14.8 ps, and R5's are within 5 ps on it).

Both ports show the same pattern, which we traced on R3's views and on R5's, in timer sessions on the flat
layout and by writing the model again with single cells disabled. These were one-off sessions, not part of
``make``, and their scripts are not kept:

- The worst hold paths run from the port's input buffer through one gate with a large fanout (R3: an
  AND2x4 into 15 loads, 7.7 fF; R5: an AND3x2, 6.6 to 6.8 fF) into the B2 input of the AO331 that feeds the AXI
  slave's ``write_remaining`` (R3) or ``read_remaining`` (R5) counter registers, which lie behind the slave's own
  clock gate.
- The capture clock is modeled exactly: ``axi_awlen[7]`` reaches R3's same ``write_remaining[7]`` register
  through another input of the same AO331, and its model and flat hold slacks agree to 0.11 ps.
- On R3, with the high-fanout gate disabled in both sessions, the model and the flat timing agree to 0.01 ps for
  a rising input and 3.8 ps for a falling one. With the AO331 disabled, the model moves only to the next register
  of the counter. On R5, disabling the gate leaves ``axi_rready`` no hold arc at all in the model. So the
  difference lies in the model writer's timing of the stage through that gate and its net.
- Timing the flat layout without the path exceptions (which the model writer warns it leaves out), or without the
  case analysis on the scan controls, gave the same flat slacks. Disabling the slave clock gate's enable in the
  model writer's session, or the high-fanout gate's other inputs (R5), left the model unchanged, and so did
  disabling the other inputs of the gates on the path in the flat session (R3).
- An eight-cell copy of the path (input buffer, AND3x2 with a 6.1 fF load, AO331, flop, output inverter and
  three clock buffers, with the SDC's derates and hold uncertainty), timed flat and then as a model in the same
  tool, agreed to 0.01 ps. The difference therefore comes with the routed net and its fanout, which the copy lacks.

Why the model writer times that stage about 14 ps faster at SS (7 ps at FF) is not found. The model is the
pessimistic side, so a parent that meets hold on it meets the flat layout with that much to spare.

The slacks in the read-back count from the clock edge at the block's pins, not from the mean register arrival
that the port budgets use, so they are for comparison only.

.. image:: images/final-r5.png
   :width: 640
