Release run of R5
=================

The machine that held R5's build from the record "Whole run of R5 from a clean checkout" was replaced before the
release run could end, so the build was made again. In a clean checkout of commit 15f9c6f, whose design files,
constraints and flow equal those of commit 6359569, with an empty ``build/``, ``make final check-floorplan`` rebuilt
R5 in 9 minutes with 8 threads. It came out the same as before: six route closure calls ending with no violation
and no unrouted net, 136,544 cells, and after extraction +28.6 ps setup and +23.0 ps hold at SS and +3.6 ps hold
at FF.

The release run was then started on that build, and beside it the rest of what ``make signoff`` runs beside its
sign-off run (``make -k checks``, ``make views``, ``make reports check-views``). Nothing else that used much memory
ran beside them::

    signoff run signoff/sines_dtm.toml --release --out build/signoff/release -j 6

Release check
-------------

The run took 2 hours 24 minutes and ended with::

    SIGNOFF FAIL sines_dtm (not signed off): 27 passed; failed: sdc, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

For the first time the SS timing audit ended inside its 180-minute time-out, in 2 hours 12 minutes for func and 2
hours 2 minutes for shift, both started 11 minutes into the run. In R3's and R5's whole runs, on the machine before
this one, it had been stopped by the time-out. Why it now ends was not looked into. So clocks (28 of 28),
constrained (19 of 19) and exceptions (3 of 3) passed, each with the note that nothing fails under its pending row,
and sdc was judged. Every check that the whole run had passed passed again with the same figures: setup +36.4 ps
and hold +23.1 ps at SS in func, hold +4.4 ps at FF, mutants 93.3% of all and 90% of control with the same four
survivors, coverage 98.1% of lines and 93.5% of branches, IR drop 1.58%, power 55.7 mW, die area 39,604 um2.

The two failures::

    FAIL  sdc          22 of 23 items passed
            fail input_delay/func: probe_rst_n: [0.08143, 8.081] ns against the pin edge at SS
              (min at most 0, max at least 8)
    FAIL  record       15 of 16 items passed
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
              exceptions, max_delays_ns, timed_endpoints

- sdc: the locked limits bind each key from the first entry that matches. The reset entry gives
  ``probe_rst_n`` 40% of the period, and the probe entry after it, which also matches ``probe_*``, makes it count
  against the probe clock pin. Our SDC counted the reset from the mean arrival at the probe registers (81.4 ps at
  SS), as the other resets, so its least delay lay 81 ps after the pin edge. Before the tree the two readings are
  the same, which is why CI's early run passed. The constraints now count ``probe_rst_n`` from the probe clock
  pin with 8 ns and no least delay. That is the stricter reading for hold, and the change is not a relaxation.
- record: the audit's four figures had never been measured before, so the committed ``runs/signoff.csv``
  lacked them. The next run writes them with ``--record``.

The four pending rows, all 'tool:' rows on the audit, are removed, since the audit now ends and nothing failed
under three of them. The release is made on the layout that the new constraints give (record "Release run of
R6").

Cause of the read-back difference at axi_rready
-----------------------------------------------

The whole run's read-back found the model of ``axi_rready`` 14.48 ps pessimistic on hold at SS and 7.24 ps at
FF, and the cause inside the model writer was not found then. It was found in timer sessions on R5's views and
flat layout beside the first release attempt, and those sessions are now the make targets
``check-views-separate`` and ``check-open-timer``. The figures here come from those two targets, run beside the
release run on the rebuilt R5's views (``make check-views-separate check-open-timer``, 4 threads). The
read-back of ``make check-views`` on the rebuilt views gave the same figures as in the whole run.

The router's timer by default counts the inputs of a gate that carry one signal as switching together, which
shortens their least delay. The model writer applies that reduction on ``axi_rready``'s path where the flat timing
does not. ``make check-views-separate`` switches that timing off both in the session that writes each model and
in the two read-back sessions, everything else as in ``make views`` and ``make check-views``:

======  ================================================  ===============================================
Corner  Joint switching on (``make check-views``)         Joint switching off (``check-views-separate``)
======  ================================================  ===============================================
SS      hold -14.48 to +0.01 ps, setup -2.67 to +0.24     hold -0.44 to +0.01 ps, setup -0.88 to +0.24 ps,
        ps, one port over 5 ps (``axi_rready``)           no port over 5 ps
FF      hold -7.24 to +0.01 ps, setup -0.54 to +0.10      hold -0.34 to +0.01 ps, setup -0.54 to +0.10 ps,
        ps, one port over 5 ps (``axi_rready``)           no port over 5 ps
======  ================================================  ===============================================

The ranges are model minus flat. The flat hold slack of ``axi_rready`` is -18.40 ps at SS both ways (counted
from the clock edge at the pin), so the reduction never reaches that path in flat timing, and only the model
carries it there. The handed-off models keep the default, which is the pessimistic side at ``axi_rready``.

The default matters at the AXI write ports, where the flat timing has the reduction too. ``make
check-open-timer`` times the same flat netlist, parasitics and SDC, derates off, in the router's timer and
in the open timer OpenSTA 3.1.0, which does not model inputs that switch together:

======  ============================================================  ================================
Corner  Ports more than 5 ps apart                                    Router's timer minus OpenSTA
======  ============================================================  ================================
SS      65: 59 input hold (``axi_wdata`` 54, ``axi_awaddr`` 2,        hold -21.28 to +0.25 ps,
        ``axi_awlen`` 2, ``axi_arvalid`` 1), 6 input setup            setup -7.97 to +0.15 ps
        (``axi_araddr`` 4, ``dl2_tx_ready``, ``lap_tx_ready``)
FF      59: 58 input hold (``axi_wdata`` 54, ``axi_awaddr`` 2,        hold -10.38 to +0.18 ps,
        ``axi_awlen`` 2), 1 input setup (``lap_tx_ready``)            setup -7.97 to +0.09 ps
======  ============================================================  ================================

The largest is ``axi_wdata[45]`` hold at SS: -15.26 ps in the router's timer against +6.02 ps in OpenSTA.
On that path the router takes 19.96 ps off the falling delay of one AO32x2, two of whose inputs carry the
port's signal (read in a one-off session beside the first release attempt, not part of either target). No port reads more than 0.25 ps better in the layout tool's
timer than in OpenSTA, so the check passes. A parent whose timer does not model inputs that switch together
reads up to about 21 ps more hold margin on these ports in its flat timing than the models give. The setup
difference of 7.97 ps at ``lap_tx_ready`` is the same at both corners, so it does not come from delay
calculation, and its cause was not traced.

