Timing audit on an idle machine
===============================

The sign-off checks clocks, sdc, constrained and exceptions all read one timing audit at SS, which the
command runs on one core for each mode. In R2's whole run it shared the machine with every other check and
was stopped by its three-hour time-out, so we ran it again alone and then timed its searches ourselves.

Attempt A: the four checks alone
--------------------------------

The run was the first command of a session, on R2's layout, at commit 0d42fc8 (patience 5, so a five-hour
time-out)::

    signoff run signoff/sines_dtm.toml --only clocks,sdc,constrained,exceptions --out build/signoff/audit-a -j 8

We followed the audit's own progress file once a minute. Nothing else ran on the machine until 10:53, and the
load stayed at 2.0, one core for each mode.

=========================================  ===============  =============================================
Phase                                      Time             Note
=========================================  ===============  =============================================
Extraction and the SS timing update        09:24 to 09:55   31 minutes
Data pins, SDC census and clock pairs      09:55 to 10:12   17 minutes, both modes
func, first pass, up to 10:53              10:12 to 10:53   615 ports (384 inputs, 231 outputs) in 41 min
Machine shared with the layout flow        10:54 to 12:05   load 4 to 7, pace unchanged (about 34 lines a
                                                            minute, against 30 while idle)
=========================================  ===============  =============================================

Each input took about 6.4 s and each output under 0.1 s, and no port stood out. At that pace the first pass
over func's 1,393 inputs needs about 2.5 hours, and the second pass as long again, so one mode needs more than
five hours even on an idle machine. The machine was shut down at 12:05, with the first pass still running, so
the run left no report. The length and pace of each whole pass, and the shift mode's figures, were therefore
not measured.

R2's record put the second pass at 26 ports in 25 minutes. Those minutes were most likely the census that
opens each pass, not slow ports, since no port in attempt A took longer than about 10 s.

Attempt B: where the time goes
------------------------------

To find whether the design or the constraints make each search slow, we timed the same kind of search on R2's
routed layout and parasitics in OpenROAD, the timer that the audit runs, with one thread and func's SDC.
``scripts/port_search_time.tcl`` runs from the project's root, with ``PLATFORM_DIR``, ``SEARCH_DEF``,
``SEARCH_SPEF``, ``SEARCH_FORM`` and ``SEARCH_PORTS`` in the environment. The R2 figures below come from an
earlier form of the script, which loaded a database instead of the DEF and set the analysis type directly.
``SEARCH_FORM`` reads the SDC as written, with every ``set_max_delay`` and ``set_false_path`` dropped
(``none``), or with the port budgets taken against the clock edge, without reference pins
(``unreferenced``).

==============================  ===========  ===========  ==============
Search                          written      none         unreferenced
==============================  ===========  ===========  ==============
One input port, both delays     5.8 s        6.7 s        8.1 s
One output port, both delays    0 to 50 ms   0 to 50 ms   0 to 50 ms
One clock pair                  6 to 8 s     6 to 8 s     6 to 8 s
==============================  ===========  ===========  ==============

A full timing update took 154 to 206 s in the three forms. The clock-pair searches also show that the crossing bounds reach every crossing endpoint. With the SDC as
written, core_clk to fab_clk has 43 endpoints under a bound, core_clk to cfg_clk 35, core_clk to probe_clk 35,
fab_clk to core_clk 386, cfg_clk to core_clk 27 and probe_clk to core_clk 48. With the exceptions dropped the
same endpoints are timed as plain clocked paths.

Attempt B repeated on R3, in two timers
---------------------------------------

The script now reads the layout from its DEF, so that any timer can load it, and it was run on R3's final
layout (record "Third routed layout") with one thread, first in the router's timer and then in OpenROAD 26Q2,
which runs the sign-off audit. The DEF, SPEF, libraries and SDC are the same in both.

==============================  ====================  ====================
Search (SDC as written)         Router's timer        OpenROAD
==============================  ====================  ====================
Full timing update              1.8 s                 163 s
One clock pair                  0.09 to 0.5 s         5.8 to 10.3 s
One input port, both delays     0 to 54 ms            6.6 to 7.8 s
One output port, both delays    0 ms                  0 to 17 ms
==============================  ====================  ====================

Both timers find the same 43, 35, 35, 386, 27 and 48 bounded crossing endpoints as on R2. The inputs searched
were ``dl0_rx_data[0]``, ``dl5_tx_ready``, ``lap_rsp_credits[5]``, ``axi_wdata[7]`` and ``cfg_addr[3]``, and the
outputs ``dl3_tx_data[4]`` and ``cfg_rdata[25]``.

Conclusion
----------

In OpenROAD every input port costs a search over most of the timing graph, about 6 to 8 s at this size,
whatever the exceptions, while the router's timer answers the same search on the same layout and constraints
in milliseconds. Dropping every crossing exception made a search slower, not faster, and so did removing the
reference pins. Bounds written on the crossing registers instead of the clocks would therefore not shorten
the audit, and nothing in the design or the constraints was changed. No bound was dropped or loosened.

The audit cannot end inside a working session at this size. Patience is now 3, so that a whole run ends with
a report and the audit is stopped by its own time-out. The four checks stay in ``signoff/pending`` under
``tool:`` rows that give this pace and cause. Our clock check on the routed layout (``make checks``) stands
in for what clocks judges: for every clock, the spread of arrival at the port registers against their mean at
SS and FF, and clock-pin slew at TT.
