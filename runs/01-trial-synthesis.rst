Trial synthesis and sizing
==========================

The first synthesis of the full RTL ran at the slow corner (SS, LVT and RVT) with the functional constraints,
once with the hierarchy kept, so that the cells could be counted per unit.

Figures
-------

==================================  ===========  ==========  ==============
Netlist                             Cells        Registers   Area (um2)
==================================  ===========  ==========  ==============
receive buffers 16 per class        142,096      30,974      24,382
receive buffers 9 per class         110,170      22,640      19,652
9 per class, inferred clock gates   88,994       22,640      17,998
==================================  ===========  ==========  ==============

Areas include the 14 SRAM macros (about 4,400 um2).

With 16 flits per class, the eighteen class buffers of the eight links and the local access port took about
70,000 cells, about half of the design. Each buffer bit costs a flop, the inverter behind its QN output (the
scan flops have no Q) and a hold multiplexer. The plan asks for one longest packet (9 flits) per class, and no
rate is specified for traffic from the dies, so the buffers were cut to 9, which gave 110,170 cells.

Inferred clock gates on the buffer entries would remove the hold multiplexers (about 21,000 cells). They were
not taken yet, because each gate's test enable has to be joined to ``scan_en`` after synthesis and each gate
adds a branch to the clock tree. This stays open for the idle-power work.

OUTSTANDING
-----------

The flat synthesis was repeated for the three settings of the sizing parameter.

=============  ===========  ==========  ===============================
OUTSTANDING    Cells        Registers   Estimate against 941 ps
=============  ===========  ==========  ===============================
8              107,827      22,868      missed by 74 ps
16             111,928      23,247      missed by 52 ps
24             115,473      23,628      missed by 82 ps
=============  ===========  ==========  ===============================

No setting comes near the 50,000 instances of the plan. The tag rings are a small share of the design, and the
receive buffers, the 10x10 crossbar (about 18,000 cells) and the scan flops' inverters set the size. We took 8,
the setting nearest the estimate, which still covers the download loop of 19 + 40 cycles (7 slots are needed).
The workload run then printed ``FIGURE download_packet_cycles 9.00``.

The size stays within the locked cell limit's allowance (1.5 times 100,000 cells, buffers aside), but the outline
grows with it (see the run record "First placement at 941 ps").
