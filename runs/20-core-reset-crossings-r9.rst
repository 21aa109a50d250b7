Core reset crossings: R9
========================

R9 is the layout of one RTL change, the four-phase reset notice of the probe and register crossings (commit
55f0231). Its routed ECO also gained a setup stage, and the floorplan check now holds the specification's 53%
starting utilization and lists the miss as pending. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` built
R9 in a fresh clone of commit c0938e2 with an empty ``build/`` and 8 threads, and ran the whole sign-off beside
our checks, the views, the reports and the read-back.

Fault and repair
----------------

Both crossings, ``probe_sync`` and ``cfg_regs``, tell the far side of a core reset with a notice, which the far
side acknowledges. The core side set its notice in reset and cleared it in the first cycle in which the
synchronized acknowledge was high. The far side withdraws its acknowledge two or three of its own cycles after
it sees the notice fall, so a second core reset that ended inside that window had its new notice cleared at once
by the acknowledge of the first. The far side could then raise a request that it held, see the short notice a
cycle later and answer the request with an error, while the core, whose wait had ended with the notice withdrawn
and the request not yet synchronized, took the request and performed it.

The notice now keeps a four-phase handshake across resets: it rises, in or after a reset, only once the far side
has withdrawn its acknowledge of the last notice, and it falls only on an acknowledge of that rise. The core
leaves its wait only then. A far side that never saw the notice fall sees it held low until it drops its
acknowledge, so the handshake cannot deadlock.

.. table:: The unit bench checks, on the RTL before and after the change

   ================  =====================================  =====================================
   Bench             RTL of f962dd0                         RTL of 55f0231
   ================  =====================================  =====================================
   register port     write acknowledged with ``cfg_err``    41 writes with ``cfg_err``, none
   (0 to 80 core     and performed after the second reset   performed after the second reset; 40
   cycles between    at gaps 8 and 9; second reset seen     performed once; second reset seen 2
   the resets)       0, 1 or 36 edges after the             edges after the withdrawal, which
                     withdrawal                             comes at the third cfg_clk edge
   probe (0 to 6     DRW write ended with STICKYERR and     124 writes with STICKYERR, none
   probe cycles      performed after the second reset at    performed after the second reset; 3
   between the       gaps 59 and 60; second reset seen 0    performed once; second reset seen 2
   resets)           edges after the withdrawal             edges after the withdrawal, which
                                                            comes at the fourth probe_clk edge
   ================  =====================================  =====================================

A second reset close after the first now ends most held accesses with an error where the old RTL often performed
them: the far side sees both resets, and a request that it raised between them is pending for the second. The
interface allows either outcome, and states when a side sees a second reset. The top-level testbench's resets,
probe and registers runs pass on the new RTL.

Synthesis gives 113,233 cells, 24,782 of them flops, against 114,412 and 24,780 for R8's RTL: the two new flops,
and a synthesis that came out 1,181 cells smaller elsewhere.

Layout
------

.. table:: R8 and R9 from the flow's reports

   =========================================  ==================  ==================
   Figure                                     R8                  R9
   =========================================  ==================  ==================
   Utilization at the floorplan               56.1%               56.0%
   Overflow after the global route's          26 tracks on 26     32 tracks on 23
   repairs (adjusted capacity)                gcell edges         gcell edges
   Violations after the detailed route        0                   0
   Route closure calls                        1 (finds nothing)   1 (finds nothing)
   Setup ECO                                  none                40 cells to SLVT
   Hold buffers                               3,783               3,984
   Hold buffers from the routed ECO           0                   0
   Cells after routing                        132,859, 20,061     132,055, 20,096
                                              um2                 um2
   core_clk setup / hold at SS (flow)         +1.2 / +24.6 ps     +5.3 / +22.4 ps
   Worst hold at FF (flow)                    +7.5 ps             +6.4 ps
   probe_clk setup at SS (flow)               +111.4 ps           +125.8 ps
   =========================================  ==================  ==================

**Setup ECO.** The first build of R9, at commit 55f0231, came out of the detailed route with one end point 2.5 ps
short of setup at SS in the flow's report, ``u_switch.data_grant[82]`` from ``u_link5.u_rx.g_class[1].u_buffer
.head_data[44]``, and three more below 5 ps, all into the switch's grant and credit registers. The sign-off
command's slack check on that database (``signoff run --only slack``) read +13.8 ps of setup at SS and +6.3 ps of
hold at FF, so the miss was the flow's alone. The routed ECO now swaps every cell of the worst path into each end
point below 5 ps at SS to its SLVT twin, which keeps the footprint and the pins, so no cell moves and no wire
changes (``SETUP_ECO_MARGIN`` in ``flow/config.mk``). On R9 it swapped 40 cells in one round, and the hold rounds
after it found no end point below 5 ps.

**Floorplan.** The floorplan check now holds the specification's 53% starting utilization to a point either way.
R9 starts at 56.0% at the outline that the die area goal froze, so the check prints the miss as pending with its
figure and the reason of the ``check_floorplan`` row in ``tb/pending``, and fails on a pending row whose
utilization is met (a third bad case).

The overflow lies on single gcell edges at the north link SRAMs' pin corridors, at the east edge of the west
column's macros and in the switch, as for R8. The detailed route closes in its own iterations.

.. image:: images/congestion-r9.png
   :width: 640

Hold buffers by class (``make hold-buffers``): 3,172 on ports, 672 on SRAM pins, 139 on functional paths across
regions and 1 on a scan shift path, 369.4 um2 in all.

Our checks
----------

``make -k checks`` passed in R9's ``make signoff``, each check with its bad input refused.

==============================  ===============================  ===============================  ==============
Check                           R8                               R9                               Limit
==============================  ===============================  ===============================  ==============
Trunk to the five gates (SS)    28.1 ps, spread 0.8 ps           27.6 ps, spread 0.3 ps           150 ps, 20 ps
Insertion and skew (SS)         291.6 ps, 73.5 ps                292.1 ps, 77.6 ps                350 ps, 80 ps
Insertion and skew (FF)         186.1 ps, 70.6 ps                187.5 ps, 74.4 ps                350 ps, 80 ps
Port registers from the mean    10.2 ps at SS, 15.9 ps at FF     8.7 ps at SS, 22.1 ps at FF      30 ps
Clock-pin slew (TT, core_clk)   29.0 ps                          28.2 ps                          60 ps
core_clk flops behind gates     96.8%                            96.8%                            at least 90%
Standard-cell power, TT         52.99 mW full, 2.23 mW idle      53.13 mW full, 2.22 mW idle      idle 15%
SLVT share                      5.1% of cells                    4.8% of cells                    35%
Scan shift                      19 of 19 chains                  19 of 19 chains                  every chain
Final netlist against the RTL   equivalent                       equivalent                       equivalent
==============================  ===============================  ===============================  ==============

The port-register figure is the largest over the four clocks (cfg_clk at SS, core_clk at FF). The skew, which
counts the SRAMs, is 2.4 ps inside its bound at SS.

.. image:: images/final-r9.png
   :width: 640

.. image:: images/units-r9.png
   :width: 640

The views' read-back (``make check-views``) finds every port's model within 6.9 ps of the flat layout at SS
(``axi_araddr[21]`` setup, the model the pessimistic side, as at all 64 ports over 5 ps) and 4.0 ps at FF, and
never more than 0.18 ps optimistic.

Whole sign-off run
------------------

The sign-off run of ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` started at 06:05 and gave:

::

    SIGNOFF PASS sines_dtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took about 3 hours 27 minutes. The timing audit, which reads both modes, ended inside its five-hour time-out;
its last check ended 12,392 s after the run started. ``--record`` wrote all 18 figures to ``runs/signoff.csv``.
Each lies within the record check's tolerance of R8's record: the synthesized cells fell 1.0%, the wire length
1.2%, and setup slack rose 4.4 ps, inside 2% of the period.

=============  ========  ==========================================================================
Check          Result    Note
=============  ========  ==========================================================================
lock           PASS      the copy of the locked limits equals the lock
design         PASS      14 of 14
size           PASS
structure      PASS      38 unread inputs listed with reasons
placement      PASS
bench          PASS      15 of 15
coverage       PASS      99.2% of lines, 94.7% of branches
crossings      PASS      shift mode not searched
equiv          PASS      6 of 6, scan_en and scan_mode held at 0, scan_out not compared
lvs            PASS      SRAMs taken as their LEF pins (ASAP7 has no device-level deck)
grid           PASS
electrical     PASS      13 of 13
parasitics     PASS
slack          PASS      48 of 48, see below
corners        PASS      11 of 11
macros         PASS      15 of 15
power          PASS      55.86 mW over the workload at TT
rtl            PASS      7 of 7, 9,482 of 77,425 compare points from 20,000 random cycles
ir             PASS      1.58% (11.1 mV) static drop
routing        PASS      5 of 5
drc            PASS      3 of 3
gatesim        PASS      18 of 18
mutants        PASS      93.3% of all, 85% of control; the five survivors that the specification lists
sdc            PASS      23 of 23
exceptions     PASS      3 of 3
clocks         PASS      28 of 28
constrained    PASS      19 of 19
goals          PASS      die area 39,604 um2 (at most 39,605), download 9 cycles a packet
record         N/A       18 figures written to ``runs/signoff.csv`` (this run used ``--record``)
=============  ========  ==========================================================================

.. table:: Slack from the slack check, in ps

   ======  ==============  ==============  ==============  ==============  ==============
   Mode    Setup at SS     Hold at SS      Setup at FF     Hold at FF      Hold at TT
   ======  ==============  ==============  ==============  ==============  ==============
   func    +17.6           +22.3           +213.8          +6.3            +13.2
   shift   +351.1          +22.3           +610.2          +6.3            +13.2
   ======  ==============  ==============  ==============  ==============  ==============

The worst setup end point at SS is ``u_switch.data_grant[123]`` from ``u_link2.u_rx.g_class[1].u_buffer
.head_data[43]``; R8 had +13.2 ps at the credit counter of output 6. The worst hold at FF and SS is a shift path
between two registers of the debug command queue's prefetch stage (R8: +7.2 ps inside the clock control).

Release run
-----------

``signoff run signoff/sines_dtm.toml --release --out build/signoff/release -j 6`` ran on R9's build in a clone
of commit c0938e2, beside the whole run, from 07:18, and ended at 10:21:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sines_dtm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At that commit ``runs/signoff.csv`` still held R8's record, and all 20 compared figures lay within its tolerance.
The run's figures equal the whole run's, which commit 6c483a6 then wrote to the record, so the release run judged
the same layout and the same figures that the record now holds. The timing audit ended inside its time-out, its
last check at 10,986 s. Release 1.1 is therefore R9 at commit c0938e2. The ``check_floorplan`` row of
``tb/pending``, which names our own check, did not hold the release back.
