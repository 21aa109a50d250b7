Hold buffers and routability: R7
================================

R7 is the layout for release 1.1: the same RTL (commit c9c0217), outline (39,604 um2), constraints and targets as
R6, with the clock tree, scan order, routing and ECO steps changed to recover the hold buffers and the routing
margin that R6 spent. R6 was rebuilt first from a clean checkout of commit b4c3bcb (release 1.0) with
``make final check-floorplan``; it came out as recorded in "Release run of R6" (8,896 hold buffers, 608 tracks of
overflow, seven route closure calls, +9.9 ps setup and +22.9 ps hold at SS, 136,353 cells). Every figure under
"R6" below is from that rebuild, and every figure under "R7" from the clean-checkout build of commit 6dc4fd3
(``make signoff`` with an empty ``build/``, 8 threads).

Where the hold buffers came from
--------------------------------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) classes every hold buffer of the final database by the worst
hold path through its chain at FF, where hold binds. The arrival difference is the capturing clock's late arrival
less the launching register's early one, both with the 5% derates, or less the port's own arrival, which counts
from the mean register arrival.

.. table:: Hold buffers by class

   ============================  ===============  ===============  ================================
   Class                         R6 buffers       R7 buffers       Mean arrival difference (R6, R7)
   ============================  ===============  ===============  ================================
   scan shift                    3,215            1                27.6, 40.0 ps
   SRAM pins                     2,834            557              34.2, -3.6 ps
   ports                         2,732            2,895            25.8, 32.4 ps
   functional, across regions    115              192              25.6 to 55.1, 7.8 to 50.5 ps
   total                         8,896 (753 um2)  3,645 (319 um2)
   ============================  ===============  ===============  ================================

R6's buffers were inserted after the tree (7,450) and at global route (1,446); R7's after the tree (2,641), at
global route (893) and by the routed layout's hold ECO (111). R7 holds 41% of R6's count.

**Scan shift.** R6's chains were stitched by a serpentine over the whole core before the tree, so consecutive
flops hung on different regional trees almost everywhere: 1,818 shift paths had buffers, most between the switch
and the link regions. A shift path has no logic, and two flops on different branches share only the trunk, so the
5% OCV on about 160 ps of unshared tree at FF, the 10 ps of hold uncertainty and the arrival difference all had to
be padded. ``flow/scan_order.tcl`` now orders each domain's scan flops again once the tree is built, by a walk down
the tree: the flops of one leaf follow each other and share their whole clock path, and sibling subtrees follow
each other with the later-clocked first. 998 steps between leaves remain; one shift path needs a buffer.

**SRAM pins.** The SRAMs need 50 ps of hold on every input (typical view, estimate), and in R6 each hung on a leaf
of its own beside its registers' leaves, so their inputs needed about 60 ps of delay at FF. The tree step now
moves each SRAM's leaf buffer up its branch, to the tree net nearest 40 ps before the mean of its branch's
registers at SS, before the branches are balanced. The SRAM input paths had at least 123 ps of setup slack at SS
in R6 and the reads 500 ps. The remaining 557 buffers sit on inputs of the SRAMs whose branch could not bring them
earlier, and on inputs whose logic is shortest.

**Ports.** The die link inputs count from the mean register arrival with no least delay (the specification's port
budgets), and their registers sit on the link branches, so each input needs its capture clock's late arrival, 5%
OCV on the unshared tree, 10 ps of uncertainty and the register's hold time covered by the input buffer and about
one or two hold buffers. This class is set by the port budgets and was not cut: clocking the port registers
earlier would have to stay within the 30 ps of the mean that the clock check allows (R7: 15.9 ps at SS and
20.3 ps at FF), and was not tried.

**Across regions.** The branches are balanced at their means, so paths between regions see the OCV on the
unshared tree. The class is small in both layouts.

Routing
-------

.. table:: Routing

   =====================================  ==================  ==================
   Figure                                 R6                  R7
   =====================================  ==================  ==================
   Overflow after the global route's      608 tracks          2 tracks
   repairs (adjusted capacity)
   Violations after the stock detailed    346                 0
   route
   Route closure calls                    7                   1 (finds nothing)
   Cells after routing                    136,353, 19,976     130,629, 19,501
                                          um2                 um2
   =====================================  ==================  ==================

**Detailed route.** All 346 violations of R6's stock detailed route lay on M4 at the east pin edge of the command
queue ``u_cmdq_dl`` (x = 43.26 um), corner, end-of-line and metal spacing against the ends of the macro's own M4
supply bars (the macro's LEF puts a signal pin 0.024 um from each bar end). There the nearest M5 strap was 2.35 um
away, and the router dropped its vias right beside the pins. Why the other macros' pin edges, some with as much
room on M5, did not show this was not found. The closure calls then ripped up the corner below the macro and ran out of
tracks there, and they diverged in two of this session's trial builds. ``flow/route.tcl`` now blocks M5 in the
1 um strip beside every macro's pins (where no cells stand) while the layout is routed, and the ECO step removes
the blockages. The stock detailed route then ends with no violation; the closure stage allows two calls.

**Global route.** R6's overflow lay on M4 and M6 across the switch (x 112 to 154 um, y 56 to 84 um), where the
crossbar's buses pass between the west column and the links, and at the link SRAMs' pin edges. The switch's own
cells there were at 40% density, so the overflow came from wires passing through, not from the cells under them.
The global router now keeps back a fifth of M2, a quarter of M3 and a tenth of M4 to M7 for the detailed router,
instead of a quarter everywhere, and has 100 congestion passes instead of 30. The two remaining tracks are single
gcell edges at the end of a link SRAM's pin corridor and in the switch; three attempts did not clear them (a
corridor of 6 um moved them, 200 passes left them, a lighter corridor gave 18).

.. image:: images/congestion-r6.png
   :width: 640

.. image:: images/congestion-r7.png
   :width: 640

The congestion maps, R6 above and R7 below, show every gcell edge over its adjusted capacity after the global
route's repairs, yellow one track over and red more, over the cells in grey and the macros in white
(``make pictures``).

Timing and ECO
--------------

The routed layout's hold ECO (``flow/eco.tcl``) extracts the layout and puts a buffer in front of every end
point below the flow's hold margin (5 ps) at either corner, then places and routes them, in rounds. The first
build of R7 left two die link inputs at -1.1 ps at FF after the global route's repair; R7 needed 111 buffers in
one round.

.. table:: Flow report after extraction, final database

   ===============================  ==============  ==============
   Figure                           R6              R7
   ===============================  ==============  ==============
   core_clk setup / hold at SS      +9.9 / +22.9    +14.6 / +24.8
   Worst hold at FF                 +5.0 ps         +5.1 ps
   ===============================  ==============  ==============

R6's worst setup path ran from ``u_switch.out_flit[367]`` through six hold buffers into
``u_link3.u_tx.tx_crc[2]``. In R7 the worst path of that kind, from ``u_switch.out_flit[342]`` into
``u_link3.u_tx.tx_crc[5]``, carries one hold buffer and meets by +17.3 ps, and the worst path
runs inside the switch, from ``u_switch.header_flits[35]`` to ``u_switch.room[88]`` (+14.6 ps), with none.

A first clean build of R7 (commit 4171225) failed sign-off's equivalence check on three registers and its
workload on the final netlist: the scan order had taken the chain's exit at a repair buffer that also drove logic
and moved that logic to another flop. Commit 6dc4fd3 takes the exit at the first buffer that serves the port
alone. Our own equivalence check gave no verdict (exit 2) on that netlist, so it would have failed too.

Pictures
--------

.. image:: images/final-r7.png
   :width: 640

.. image:: images/units-r7.png
   :width: 640

The placement of R7 coloured by unit (``make pictures``): the switch in red at the centre, links 0 to 3 in
greens along the north edge and 4 to 7 in blues along the south edge, the local access port orange, the host
port purple, the AP bank magenta, the command queues light green and pink, the scoreboard teal, the download
lilac, the AXI slave brown, the register port yellow, the probe units dark red and mint, and the clock control
olive. R6's is ``images/units-r6.png``.

Our checks
----------

All of ``make -k checks``, ``make views`` and ``make reports check-views`` passed in R7's ``make signoff``, each
with its bad input refused.

==============================  ===============================  ===============================  ==============
Check                           R6                               R7                               Limit
==============================  ===============================  ===============================  ==============
Trunk to the five gates (SS)    27.4 ps, spread 0.6 ps           27.5 ps, spread 0.6 ps           150 ps, 20 ps
Insertion and skew (SS)         286.4 ps, 36.9 ps                294.2 ps, 75.9 ps                350 ps, 80 ps
Insertion and skew (FF)         185.9 ps, 43.3 ps                185.2 ps, 70.4 ps                350 ps, 80 ps
Port registers from the mean    21.3 ps at SS, 19.0 ps at FF     15.9 ps at SS, 20.3 ps at FF     30 ps
Clock-pin slew (TT, core_clk)   29.3 ps                          31.2 ps                          60 ps
core_clk flops behind gates     96.8%                            96.8%                            at least 90%
Standard-cell power, TT         52.26 mW full, 2.09 mW idle      51.87 mW full, 2.09 mW idle      idle 15%
SLVT share                      3.9% of cells                    3.8% of cells                    35%
Scan shift                      19 of 19 chains                  19 of 19 chains                  every chain
Final netlist against the RTL   equivalent                       equivalent                       equivalent
==============================  ===============================  ===============================  ==============

The skew counts the SRAMs' clock pins, which now lead their registers by design: without them the flops spread
as in R6. The views' read-back gave the same picture as on R6 (``axi_rready`` hold 14.5 ps pessimistic at SS, no
port optimistic).

The parasitic annotation check, which the views, the clock check and the read-back share, now leaves out nets
with one pin: R7's 1,405 unused adder outputs had no wire and came to just over 1% of the nets, which stopped the
clock check on a complete extraction. It was seen to fail on a bad input: R6's parasitics read onto R7's layout
left 3,916 drivers unannotated, and the clock check stopped with status 2.

Whole sign-off run
------------------

The first whole run, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` in a fresh clone of commit 6dc4fd3
with an empty ``build/``, had passed every check but the timing audit's four when the working session ended,
which stopped it; its build was lost with the machine. The run was made again in a fresh clone of commit faaadc6,
whose design, constraint, flow and sign-off files equal those of 6dc4fd3 (only documents, run records and the
tools README changed), with an empty ``build/`` and 8 threads. The flow repeated R7 exactly (111 hold buffers
from the ECO, +14.6 ps setup at SS in the flow's report, the same figures in every one of our checks), and our
checks, the views, the reports and the read-back all passed again. The sign-off run took 4 hours 21 minutes and
ended with::

    SIGNOFF FAIL sines_dtm (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The four failures are the timing audit's, and none of them judged the design: the audit in func did not end
inside its time-out (``openroad had not finished after 180 minutes (patience = 3 triples every time-out)``),
so the four checks, which read both modes, failed without a verdict. The shift audit ended after 2 hours
58 minutes, 2 minutes inside the same time-out. The func audit had finished its first pass over the 2,561 timed
ports and 1,864 ports of its second when it was stopped, so at its mean pace it needed about 3 hours 28 minutes.
R6's audits had ended in 1 hour 46 minutes (shift) and about 2 hours (func) in its whole run. For the first hour
the audits shared the machine with the other checks, our checks and the views, as they had in R6's run, and the
pace of the func audit's second pass varied between about 17 and 57 ports a minute from one port group to the
next; why R7's audit is slower than R6's was not found. The configuration now gives the audit five times the
default time-out (five hours), which covers the pace measured here with about 40% to spare.

``--record`` wrote the 14 figures of the finished checks to ``runs/signoff.csv``, and dropped the audit's four
(timed end points, exceptions, excepted end points and the largest max delay), since no check measured them.
The release run compares all 18, so the audit's four must be recorded again, in a run of the audit's checks with
``--record``, before the release run. The early run in CI measures them on R7's placed netlist as 101,193 timed
end points, 16 exceptions over 2,294 end points and 0.941 ns, which R6's record also holds; that is not a
record.

=============  ========  ==========================================================================
Check          Result    Note
=============  ========  ==========================================================================
lock           PASS      the copy of the locked limits equals the lock
design         PASS      14 of 14
size           PASS
structure      PASS      38 unread inputs listed with reasons
placement      PASS
bench          PASS      15 of 15
coverage       PASS      98.1% of lines, 93.5% of branches
crossings      PASS      shift mode not searched
equiv          PASS      6 of 6, scan_en and scan_mode held at 0, scan_out not compared
lvs            PASS      SRAMs taken as their LEF pins (ASAP7 has no device-level deck)
grid           PASS
electrical     PASS      13 of 13
parasitics     PASS
slack          PASS      48 of 48, see below
corners        PASS      11 of 11
power          PASS      55.69 mW over the workload at TT
rtl            PASS      7 of 7, 9,459 of 75,556 compare points from 20,000 random cycles
ir             PASS      1.58% (11.1 mV) static drop
macros         PASS      15 of 15
gatesim        PASS      18 of 18
drc            PASS      3 of 3
routing        PASS      5 of 5
mutants        PASS      93.3% of all, 90% of control, the same four survivors as before
sdc            ERROR     func audit stopped by its 180-minute time-out
exceptions     ERROR     the same
clocks         ERROR     the same
constrained    ERROR     the same
goals          PASS      die area 39,604 um2 (at most 39,605), download 9 cycles a packet
record         N/A       14 figures written to ``runs/signoff.csv`` (this run used ``--record``)
=============  ========  ==========================================================================

.. table:: Slack from the slack check, in ps

   ======  ==============  ==============  ==============  ==============  ==============
   Mode    Setup at SS     Hold at SS      Setup at FF     Hold at FF      Hold at TT
   ======  ==============  ==============  ==============  ==============  ==============
   func    +20.7           +24.7           +226.6          +7.0            +13.9
   shift   +331.8          +24.7           +612.2          +7.0            +13.9
   ======  ==============  ==============  ==============  ==============  ==============

The worst setup end point at SS is ``u_link3.u_tx.tx_data[38]``, from ``dl3_tx_ready``, whose net shares the die
link inputs' hold buffers; R6 had +25.1 ps there. The worst hold at FF is a shift path inside link 1's receive
buffer.

Still to run
------------

R7 is not signed off, and release 1.1 is not stated. Two sign-off runs on this layout remain, each alone on the
machine: the audit's four checks with ``--record`` (``signoff run signoff/sines_dtm.toml --only
exceptions,constrained,clocks,sdc --record``), which completes ``runs/signoff.csv``, and then the release run.
