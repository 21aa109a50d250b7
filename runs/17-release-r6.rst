Release run of R6
=================

R6 is the layout that the constraints give once ``probe_rst_n`` counts from the probe clock pin (record
"Release run of R5"). Nothing else in the RTL, the outline or the flow's settings changed, apart from the route
closure's bound. It was built in a fresh clone of commit dee3e7e with an empty ``build/``::

    make signoff SIGNOFF_RECORD="--record --release" SIGNOFF_JOBS=6

That built R6 to GDS in 10 minutes and passed our checks, the views, the reports and the read-back. Its
sign-off run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, so ``make signoff`` ended with status 2 on that alone. The whole sign-off run and the
release run were then started by hand on the same build, 7 minutes apart::

    signoff run signoff/sines_dtm.toml --record --out build/signoff/full -j 6
    signoff run signoff/sines_dtm.toml --release --out build/signoff/release -j 6

The release run was stopped 10 minutes in by the machine running out of memory (the kernel took its main
process, 8.5 GB). It was started again with ``-j 3``, marked to be the first taken should memory run out again,
so that the whole run kept its memory. That attempt was still in its timing audit when the working session
ended, which stopped it. The release run below was then run alone on the same build.

Layout
------

Placement and the clock tree came out as in R5 (+38.2 ps at placement, +1.5 ps SS setup on the tree's estimate),
because before the tree both readings of the reset's budget are the same. From the tree's hold repair on, the
layout differs. Eight hold buffers now lie between ``probe_rst_n`` and its synchronizer, which the stricter
reading needs (+22.2 ps removal at FF through them).

======================================  ==============  ==============
Stage                                   R5              R6
======================================  ==============  ==============
Global route overflow (adjusted)        536 tracks      608 tracks
Route closure calls                     59, 59, 3, 3,   47, 47, 47, 47,
                                        2, 0            47, 16, 0
Port buffer ECO                         0 ports         0 ports
core_clk setup / hold at SS             +28.6 / +23.0   +9.9 / +22.9 ps
Worst hold at FF                        +3.6 ps         +5.0 ps
fab_clk, cfg_clk, probe_clk setup, SS   +239.8, +760.6  +240.2, +760.9
                                        and +741.0 ps   and +738.8 ps
Cells after routing                     136,544         136,353
======================================  ==============  ==============

The slacks are the flow's report after extraction on the final database. The 47 violations left after the
first to fifth calls were mostly shorts and spacing faults on M2 and M3, the sixth call turned them into 16 opens,
and the seventh routed those with no violation left. The first build of R6, from commit f64ac0b, stopped there,
because the stage then allowed six calls. A seventh call on its saved wires closed the route, so the stage now
allows ten, and the build from commit dee3e7e repeated the same calls exactly. The worst setup path at SS runs
from ``u_switch.out_flit[367]`` through six hold buffers into ``u_link3.u_tx.tx_crc[2]`` (+9.9 ps in the flow's
report).

.. image:: images/final-r6.png
   :width: 640

Whole sign-off run
------------------

The whole run took 2 hours 17 minutes and ended with::

    SIGNOFF PASS sines_dtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is the block's first sign-off pass. Nothing is pending. The timing audit ended inside its time-out again
(shift in 1 hour 46 minutes, func in about 2 hours), so clocks, sdc, constrained and exceptions passed, and sdc
passed 23 of 23 with ``probe_rst_n`` counted from the probe clock pin. ``runs/signoff.csv`` was written by this
run, with the audit's four figures for the first time.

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
rtl            PASS      7 of 7, 9,452 of 75,556 compare points from 20,000 random cycles
macros         PASS      15 of 15
routing        PASS      no router violation, no open, no short
power          PASS      55.7 mW over the workload at TT, 49.4 mW of it in the SRAMs' Liberty
ir             PASS      1.58% (11.1 mV) static drop on VDD
gatesim        PASS      18 of 18
drc            PASS      3 of 3
mutants        PASS      93.3% of all, 90% of control, the same four survivors as before
exceptions     PASS      3 of 3, 16 exceptions over 2,294 end points
clocks         PASS      28 of 28
constrained    PASS      19 of 19
sdc            PASS      23 of 23
goals          PASS      die area 39,604 um2 (at most 39,605), download 9 cycles a packet
record         N/A       18 figures written to ``runs/signoff.csv`` (this run used ``--record``)
=============  ========  ==========================================================================

.. table:: Slack from the slack check, in ps

   ======  ==============  ==============  ==============  ==============  ==============
   Mode    Setup at SS     Hold at SS      Setup at FF     Hold at FF      Hold at TT
   ======  ==============  ==============  ==============  ==============  ==============
   func    +25.1           +22.5           +226.6          +5.8            +12.3
   shift   +395.5          +22.5           +628.8          +5.8            +12.3
   ======  ==============  ==============  ==============  ==============  ==============

The worst setup end point at SS is ``u_cmdq_dbg.free[7]``, from ``u_cmdq_dl.u_prefetch.head_data[56]``. The
worst hold at FF runs from ``scan_in[18]`` into ``u_probe_sync.u_core_notice_sync.meta``, the first register of
probe chain 18, as in R5.

Release run
-----------

``signoff run signoff/sines_dtm.toml --release -j 6`` ran alone on the same build, with the checkout at commit
``4059f6c`` (design, constraint and flow files equal to those of ``dee3e7e``, and ``runs/signoff.csv`` as
committed by the whole run). Its last check ended after 7,721 s (2 hours 9 minutes). The other checks had ended
after 55 minutes, and the timing audit's four checks (exceptions, constrained, clocks, sdc) set the length.

::

   PASS  mutants      2 of 2 items passed, 3302 s
   PASS  exceptions   3 of 3 items passed, 7719 s
   PASS  constrained  19 of 19 items passed, 7720 s
   PASS  clocks       28 of 28 items passed, 7720 s
   PASS  sdc          23 of 23 items passed, 7721 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sines_dtm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed: nothing is pending and nothing was left unrun. The record check compared all 20 figures
with ``runs/signoff.csv`` and found each within its tolerance; every figure of the release run equals the whole
run's (setup +25.1 ps and hold +22.5 ps at SS, hold +5.8 ps at FF, IR 1.58%, coverage 98.1% and 93.5%, mutants
93.3% and 90%, power 55.72 mW, die area 39,604 um2). This run is the release 1.0 sign-off.

Our checks
----------

All passed in ``make signoff``, each with its bad input refused.

==============================  ===============================================  ==================
Check                           Result                                           Limit
==============================  ===============================================  ==================
Trunk to the five gates (SS)    26.8 to 27.4 ps, spread 0.6 ps                   150 ps, 20 ps
Insertion and skew (SS)         286.4 ps, 36.9 ps                                350 ps, 80 ps
Insertion and skew (FF)         185.9 ps, 43.3 ps                                350 ps, 80 ps
core_clk flops behind gates     96.8%                                            at least 90%
Port registers from the mean    21.3 ps at SS, 19.0 ps at FF (core_clk)          30 ps
Clock-pin slew (TT)             29.3 ps (core_clk), 26.5, 16.1 and 23.2 ps       60 ps
Idle against full-load power    4.0% (2.09 mW against 52.26 mW, TT)              15%
SLVT share                      3.9% of cells                                    35%
Scan shift                      19 of 19 chains                                  every chain
Unknown outputs after reset     none of the control outputs, RTL and netlist     none
Final netlist against the RTL   equivalent                                       equivalent
==============================  ===============================================  ==================

The views' read-back gave the same picture as on R5: ``axi_rready`` hold 14.48 ps pessimistic at SS and 7.23 ps at
FF, no port optimistic. ``make check-views-separate`` on R6 brought every port within 0.87 ps at SS and 0.55 ps
at FF. ``make check-open-timer`` on R6 found the router's timer never more than 0.18 ps optimistic against
OpenSTA, and up to 21.13 ps pessimistic at SS (``axi_wdata[8]`` hold), with 125 ports more than 5 ps apart at SS
(54 ``axi_wdata``, 64 ``axi_araddr`` setup and 7 others) and 59 at FF.
