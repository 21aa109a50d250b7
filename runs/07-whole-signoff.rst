First whole sign-off run
========================

The sign-off command ran whole, in both modes and at every corner, on the routed layout of the run record "First
clock tree, route and GDS" (with the route closure stage), with ``signoff run signoff/sines_dtm.toml -j 4``. A
first attempt on the layout before the closure stage stopped at reading the netlist, because an SRAM leaf buffer
and its net had one name, and it named the 38 unread inputs and the crossings, which now have entries with their
reasons.

Results
-------

The run had not finished when this record was written, after about 65 minutes. The checks below had reported.

============  ========  ======================================================================
Check         Result    Note
============  ========  ======================================================================
lock          PASS
design        PASS
size          PASS
placement     PASS
structure     PASS      38 unread inputs listed with reasons
grid          PASS
lvs           PASS      SRAMs taken as their LEF pins; ASAP7 has no device-level deck
crossings     PASS      shift mode not searched
equiv         PASS      compared with scan_en and scan_mode at 0
macros        PASS
power         PASS
coverage      PASS
electrical    FAIL      ``scan_out[16]`` and ``scan_out[17]`` meet a flop with no buffer between
parasitics    PASS
slack         PASS      48 of 48 items, setup, hold, recovery, removal and pulse width, both modes
corners       PASS
bench         PASS
routing       PASS
ir            PASS      worst static drop 1.50% on VDD and 1.35% on VSS, against 2.5%
============  ========  ======================================================================

The checks rtl, drc, gatesim, clocks, mutants, goals, faults and record were still running when this was
written, and their results are not known here.

::

    FAIL  electrical   12 of 13 items passed, 3277 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17]
    PASS  slack        48 of 48 items passed, 3288 s
    PASS  ir           2 of 2 items passed, 3802 s

Diagnosis and next step
-----------------------

The fab_clk and cfg_clk scan chains end on their last flop's output, which goes straight to its ``scan_out``
pin. The stitch script must put a buffer between the last flop and each ``scan_out`` pin, as the placement's
port buffering does for the other outputs. The miss stands in ``signoff/pending``.
