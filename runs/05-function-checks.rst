Function checks of the sign-off command
=======================================

The sign-off command's function checks ran on the RTL and the top-level testbench. The lock, design, bench and
mutants checks ran in a clean clone through the CI script, and coverage ran in the working copy of the same RTL.

Figures
-------

=========  ====================================================  =====================================
Check      Result                                                Bar
=========  ====================================================  =====================================
bench      15 of 15 items, nine runs pass in 13 s of simulation  every run passes
coverage   98.1% of lines, 93.4% of branches                     90% each
mutants    21 of 30 caught (70%), 16 of 20 in control (80%)      85% and 70%
=========  ====================================================  =====================================

A first mutant draw, on the bench before the survivors' tests, caught 19 of 30 and 14 of 20. The bench then
gained checks of each AP's Prot and Size in the die's header, a line reset inside a write's data phase, the retry
window of 63 unacknowledged flits with status frames lost, and a response whose header alone is aborted.

Survivors of the second draw
----------------------------

::

    rtl/host_port.sv:145: pick_queue stuck at 1 as the condition of 'head_flit[pick_queue]' (discard_owner)
    rtl/probe_jtag.sv:72: the case match for UPDATE_DR stuck at 0
    rtl/crossbar.sv:458: bit 0 of 'header_flits[r] & {5{cur_hot[o][r]}}' stuck at 1
    rtl/link_rx.sv:179: bit 2 of 'pad_remaining - 1' stuck at 0
    rtl/scoreboard.sv:98: tag_take stuck at 0 in 'tag_take & tag_take_die == die'
    rtl/crossbar.sv:514: bit 1 of a constant inverted in 'out_left <= 0'

By reading the RTL, not by proof, the JTAG mutant and a status-interval mutant of the first draw appear to change
no output, since the default arm of the state case gives the same next state and the inverted counter bit still
visits all sixteen values. Two others (the queue space that an AP command waits for, and the AP number register)
appear unreachable from the pins, since only one AP access is ever in flight and its number is held for three
cycles before the access starts. The miss stands in ``signoff/pending`` while the others get tests.
