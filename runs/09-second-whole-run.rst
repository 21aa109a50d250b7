Second whole sign-off run of R2
===============================

The layout is R2 of the run record "Second routed layout and whole sign-off run", unchanged. The whole run was
made at commit 4c37f2c with ``signoff run signoff/sines_dtm.toml -j 8 --record`` and took 3 hours 51 minutes. It
is the first whole run to reach its end, so it wrote ``runs/signoff.csv``. Separate runs with ``--only`` followed
the changes that it called for, each in a separate folder.

Results
-------

=============  ========  ==========================================================================
Check          Result    Note
=============  ========  ==========================================================================
lock           PASS
design         PASS      14 of 14
size           PASS
structure      PASS      38 unread inputs listed with reasons
bench          PASS      15 of 15
placement      PASS
grid           PASS
coverage       PASS      98.1% of lines, 93.4% of branches
crossings      PASS      shift mode not searched
equiv          PASS      scan_en and scan_mode held at 0, scan_out not compared
lvs            PASS      SRAMs taken as their LEF pins; ASAP7 has no device-level deck
macros         PASS      15 of 15
parasitics     PASS
electrical     PASS      13 of 13
slack          PASS      48 of 48
corners        PASS      11 of 11
gatesim        PASS      18 of 18
power          PASS      55.4 mW over the workload at TT, 49.4 mW of it in the SRAMs' Liberty
drc            PASS      84 of the die's 420 windows, as the command draws them
mutants        PASS      86.7% of all, 85% of control
ir             PASS      1.59% (11.1 mV) static drop
routing        PASS      no router violation
goals          PASS      die area 39,604 um2 (at most 39,605), download 9 cycles a packet
rtl            FAIL      69 registers differ, and the stale macro row, see below
clocks         ERROR     the SS timing audit was stopped at its time-out, see below
sdc            ERROR     as clocks
constrained    ERROR     as clocks
exceptions     ERROR     as clocks
=============  ========  ==========================================================================

Slack from the run is +13.4 ps setup at SS in func and +5.8 ps hold at FF, against +0.1 ps and +6.2 ps in the
flow's report after extraction.

rtl
---

::

    FAIL  rtl          5 of 7 items passed, 7003 s
            fail pending/macros: nothing fails under the pending row sines_dtm:rtl:macros: remove the row
            fail registers: 69 of 22951 registers' next states differ from the RTL: u_scoreboard.slot_owner[0][2],
              u_scoreboard.slot_owner[0][5], u_scoreboard.slot_owner[0][6], u_scoreboard.slot_owner[0][7],
              u_scoreboard.slot_owner[1][0] and 64 more

On the same netlist the first whole run had found 73 registers differing and one SRAM input undecided. This
time 69 differ, the set is not the same (``slot_owner[0][0]``, ``[0][1]``, ``[0][3]`` and ``[0][4]`` are
missing from it), and the SRAM input is decided. A verdict that changes from run to run on one netlist comes
from the random part of the check, not from a proof. Against it, the equivalence check proves the final netlist
equal to the RTL in a minute (``make check-equiv``, new in our checks), and fails on a copy with one output
buffer turned into an inverter, as it must. Registers that this check cannot follow while the equivalence
check proves them go under the configuration's ``[[retimed]]`` entry, so ``slot_owner`` and ``stage_owner``
now stand there with that reason. A run of rtl alone then gave::

    PASS  rtl          7 of 7 items passed, 2576 s
            note: not a full proof: 9457 of 71912 compare points rest on 20000 random cycles
              (u_link7.u_rb.u_macro/ren_in, u_cfg_regs.crc_north[2], u_cfg_regs.crc_north[3] and 9454 more)

The 73 listed registers therefore rest on the equivalence check and the random runs, not on sign-off's
register-by-register proof. We have not found why that proof fails on them.

Timing audits
-------------

::

    ERROR sdc          0 of 1 items passed, 13494 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)

The audit that clocks, sdc, constrained and exceptions read runs in one OpenROAD process for each mode at SS, on
one core. Its record shows a first pass over the 2,561 timed ports, which took about 2.6 hours in each mode, and
a second pass that had reached 26 ports in func and 90 in shift when the time-out stopped it about 25 minutes
later. At that pace the second pass alone would outlast a working session, so raising the time-out cannot get a
verdict within one. The four checks stand in ``signoff/pending`` as the command's limitation, and patience is
now 12 so that a whole run can end on a machine that allows it. The same audit on the placed netlist, without
parasitics, takes 14 minutes in CI's early run, where sdc (23 of 23), constrained (19 of 19) and exceptions (3
of 3) pass with the same SDC. Our clock check covers part of clocks. At SS every core_clk flop's clock arrives
between 255.1 and 288.5 ps, so the port registers of core_clk lie within 33.4 ps of each other. The port
registers of fab_clk, cfg_clk and probe_clk are not measured by our scripts.

Mutants
-------

This run's draw left seven survivors. New checks in the bench catch three of them. The registers run now scans
a posted APACC read after an APACC write over JTAG, which must return the previous AP read's result. The
credits run holds a download line for a tag on the local access port while a debug read of another die must
finish. The registers run ends with 256 back-to-back SWD writes of DRW whose starts fall on every core cycle
modulo 256, which catches a debug queue count that drifts while idle and refuses one header in 256 cycles.
Each new check was seen to fail on the mutated netlist of this run and on a hand-made copy of the mutated RTL.

A run of bench and mutants after these tests gave::

    PASS  bench        15 of 15 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 882 s
            note: survivor 7 (all): rtl/probe_jtag.sv:72: the case match for 'UPDATE_DR: ...' stuck at 0
            note: survivor 25 (all): rtl/sines_pkg.sv:119: u_ap_bank.header[61] stuck at 1 in 'TYPE_DL_WRITE: ...'
            note: survivor 95 (control): rtl/link.sv:372: u_link2.interval[2] inverted
            note: survivor 104 (control): rtl/ap_bank.sv:172: u_ap_bank.acc_valid inverted as the condition of ...

That is 28 of 30 (93.3%) and 18 of 20 in control (90%). We read the four survivors as changing no output, by
reading the RTL and not by proof:

- The JTAG state UPDATE_DR, once its case item never matches, falls to the default arm, which gives the same
  next state.
- The AP bank's packet length is compared only with the debug queue's free space, which never holds more than
  one AP packet, so the space check passes whatever the length reads.
- The status-interval counter with one bit inverted still reaches 15 exactly on the sixteenth tick, and every
  send clears it, so status frames leave at the same cycles. A short script stepped all sixteen values.
- The AP bank loads the access's AP number while idle, and the probe crossing holds that number from three
  cycles before the access starts, so loading it early gives the same value.

The nine runs now take 25.3 s in the command's simulator, up from 15.5 s in the whole run. A later run of
bench, coverage, gatesim and goals passed bench (15 of 15), coverage (98.1% of lines, 93.4% of branches, as
before) and gatesim (18 of 18, ended 2,956 s into that run with 4 jobs, against 3,109 s in the whole run with
8). Its goals check passed the download figure and had no die area to judge, since that figure comes from the
layout checks that the run left out.

Not run
-------

The checks that wait on the timing audit have no verdict on R2. No whole run was made after the changes above,
so the passes of rtl, bench, mutants, coverage and gatesim come from runs of those checks alone.

.. image:: images/final-r2.png
   :width: 640
