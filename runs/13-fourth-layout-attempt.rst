Fourth layout attempt
=====================

R4 is the first layout of the RTL with three changes after R3: ERR_COUNT counts responses without an
outstanding tag (commit 444b4eb), and the scoreboard's slot state and status are packed per die, with no pointer
registers in rings of one entry (commit c9c0217). The last two answer the rtl failure of the whole run of R3
(record "Whole run of R3 from a clean checkout"). It was built with ``make final check-floorplan`` on 8 threads
in the working tree, at the same outline and with R3's settings.

Synthesis gave 113,957 cells, 106 more than R3.

======================================  ==============  ==============
Stage                                   R3              R4
======================================  ==============  ==============
Placement, core_clk setup (ideal)       +29.5 ps        -37.8 ps
Clock tree, SS setup (estimate)         +3.1 ps         -15.5 ps
Clock tree, FF hold (estimate)          -4.9 ps         -8.3 ps
Global route overflow (adjusted)        464 tracks      553 tracks
Route closure calls                     65, 64, 54,     58 in each of
                                        40, 0           six calls
======================================  ==============  ==============

The route did not close. All 58 violations lie between x = 40 and 45 um and y = 95 and 135 um, beside the west
column's macro pin edge, the area that the corridor of R3 had cleared. The closure stage stopped after six calls
without progress, so R4 has no final layout and no sign-off run.

The worst path at placement runs from ``dl7_rx_valid`` to ``u_clock_ctrl.gate_enable[1]``, a wake path into a
region's clock gate enable, at -37.8 ps. The next path is at -2.1 ps, inside the register port's error count
sampling. Neither path passes through the changed logic of the scoreboard or the FIFOs. We have not yet found why
the wake path lost 67 ps against R3, and that and the route are the next work.

rtl on the placed netlist
-------------------------

Since R4 has no final netlist, the rtl check was run on its placed netlist, with a copy of the configuration
that names the placed DEF (kept in ``build/``, not committed)::

    signoff run build/rtl-placed.toml --only rtl --out build/signoff/rtl-placed -j 2

It passed::

    PASS  rtl          7 of 7 items passed, 2435 s
            note: not a full proof: 9456 of 75556 compare points rest on 20000 random cycles
              (u_link2.u_rb.u_macro/ren_in, u_cfg_regs.crc_north[3], u_cfg_regs.crc_north[4] and 9453 more)

No register is reported without a partner, so the two declarations and the pointer registers were the whole cause of
R3's failure. The same note of points that rest on random cycles stood in R2's passing run of rtl alone. The check
must still pass on R4's final netlist once the route closes. On the same placed netlist the equivalence check, the
early run (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3) and the floorplan check pass.
