=============================
Sines-DTM integration notes
=============================

Sines-DTM is delivered as one flat hard block, ``sines_dtm``, in ASAP7 with a frozen outline of
279.396 x 141.750 um. It connects the debug probe pins, the AXI4 fabric, the management controller's
register port, the I/O die's local access port and the eight die link adapters. These notes list what the chip
team provides to the block and what it receives. Port behaviour is specified in the Sines-DTM interface, and the
block's internals in the Sines-DTM specification.


Clocks
======

.. table:: Clocks to provide

   =============  ==============  ===============================  ======================================
   Pin            Period          Source                           Notes
   =============  ==============  ===============================  ======================================
   ``core_clk``   941 ps          package PLL                      enters at the middle of the west edge
   ``fab_clk``    1.25 ns         AXI4 fabric                      asynchronous to the others
   ``cfg_clk``    4 ns            management controller            asynchronous to the others
   ``probe_clk``  20 ns or more   debug pins (SWCLK or TCK)        may stop at any time
   =============  ==============  ===============================  ======================================

- The block contains the whole core_clk tree. Its trunk reaches the five region gates at most 150 ps from the
  pin and within 20 ps of each other. The trees behind the gates have an insertion of at most 350 ps and a skew
  of at most 80 ps. The measured trunk and gate latencies are handed over with the block.
- Each die link adapter and the local access port must be clocked from core_clk with the block's mean register
  arrival as reference, since the port budgets count from it.

The clock arrivals inside the block, from each clock pin, were measured on the routed and extracted layout R9
by our clock check in its ``make signoff`` (``make checks``), with the constraints' derates. The port registers
are those that capture from an input or launch to an output.

.. table:: Clock arrival at the registers (R9), in ps

   =============  ==========  ==========  ====================  ====================  ===========
   Clock          Mean at SS  Mean at FF  Port registers at SS  Port registers at FF  Clock pins
   =============  ==========  ==========  ====================  ====================  ===========
   ``core_clk``   260.7       161.8       252.8 to 267.4        142.6 to 172.7        23,509
   ``fab_clk``    140.9       78.5        138.6 to 143.9        74.5 to 86.6          761
   ``cfg_clk``    109.3       62.2        108.2 to 117.8        61.4 to 68.2          104
   ``probe_clk``  80.4        49.4        79.5 to 81.5          48.1 to 50.4          408
   =============  ==========  ==========  ====================  ====================  ===========

The core_clk trunk reaches the five region gates in 27.3 to 27.6 ps at SS (14.0 to 14.3 ps at FF), and the
registers and SRAMs behind them lie between 214.5 and 292.1 ps at SS, the SRAMs being the earliest, since each is
clocked about 40 ps ahead of its branch's registers for its hold. The handed-over clock reports give each region.
- In shift mode all four clock pins run at 100 MHz.


Resets
======

The four resets ``core_rst_n``, ``fab_rst_n``, ``cfg_rst_n`` and ``probe_rst_n`` are active low, asserted
asynchronously and released inside the block through synchronizers. Each may be asserted alone at any
time and in any order. What each does to traffic in flight is stated in the Sines-DTM interface, section Resets.

- Hold a reset low for at least one period of its clock, and keep that clock running while it is released.
- Reset the I/O die's local access port with ``core_rst_n``, because both sides restart their credit counts
  together.
- A die behind a link may be reset alone. Its link re-initializes and the block retires the die's
  outstanding commands with an error.


Port timing budgets
===================

Each budget is the largest delay that the parent may use outside the block, counted from the block's mean clock
arrival at its port registers, with no least delay. Every port goes straight to or from a register near its pin,
and the ready outputs also pass one gate from the reset pin of their domain.

.. table:: Port budgets, functional mode

   =====================================================  ===========  ===========================================
   Ports                                                  Clock        Budget outside the block
   =====================================================  ===========  ===========================================
   ``dl0_`` to ``dl7_``                                   core_clk     470 ps
   ``lap_``                                               core_clk     330 ps
   ``axi_``                                               fab_clk      500 ps
   ``cfg_``                                               cfg_clk      1.6 ns
   ``probe_swdio_``, ``probe_tdi``, ``probe_swd_sel``     probe_clk    9 ns from the falling edge at the clock pin
   ``probe_tdo``, ``probe_tdo_oe``, ``probe_sticky_err``  probe_clk    9 ns, counted from the clock pin
   resets, ``scan_en``, ``scan_mode``, chains             their clock  40% of the clock period
   ``probe_rst_n``                                        probe_clk    8 ns, counted from the clock pin
   =====================================================  ===========  ===========================================

The probe budgets count from the probe clock pin because that clock arrives from the debug pins with its data, and
the probe reset comes in with them. The SWD and TMS/TDI pins are timed against the falling edge, at which the host
drives them and samples SWDIO, so 400 ps of the 20 ns period remain inside the block at 50 MHz. Hold is timed with
the inputs arriving at the mean clock arrival (the probe pins and reset at the clock pin), through the drive-4
buffer. The thinnest hold margin of R9 is 6.3 ps at FF in sign-off, on a shift path inside the debug command queue,
and the routed layout's hold ECO holds every end point to 5 ps in the flow's own extraction, so a parent whose flat
timing reads a few picoseconds worse than the block's must add its own delay on its inputs. Inputs are timed as
driven by a drive-4 buffer (``BUFx4``) and outputs as loaded with 4 fF. A parent with stronger loads or weaker
drivers must buffer at the boundary. In shift mode every port gets 40% of the 10 ns period.

The SWD data pin is bidirectional outside the block only. The pad takes ``probe_swdio_out`` with
``probe_swdio_oe`` as its enable and returns ``probe_swdio_tms``, and ``probe_tdo`` is enabled by
``probe_tdo_oe`` in the same way. The block has no tri-state.


Pin sides
=========

.. table:: Pin placement

   ====================  ===========  ===============================================================
   Pins                  Edge         Order
   ====================  ===========  ===============================================================
   ``dl0_`` to ``dl3_``  north        links west to east, each link's pins in the adapter order
   ``dl4_`` to ``dl7_``  south        links west to east, each link's pins in the adapter order
   ``lap_``              west
   ``axi_``              west
   ``cfg_``              west
   ``probe_``            west
   ``scan_``             west
   clocks and resets     west         ``core_clk`` at the middle of the edge
   ====================  ===========  ===============================================================

The adapter order of a link is the pin order in the Sines-DTM interface, section Die links. Each link's retry
buffer sits under its pins, so the adapter should sit directly across the edge from them.


Link peers
==========

- Every die behind a link must implement the link protocol in the Sines-DTM interface, section Die links,
  including initialization.
- Its command receive buffer must hold at least 32 flits, or download packets will not leave every 9 cycles.
- Its response receive buffer must hold at least 2 flits, one longest response.
- The adapters must hold a flit while ready is low and must not add more than 15 cycles of delay in the flit and
  status directions together.
- While it waits for credits or for acknowledgements it must repeat its last status frame at least every 16
  cycles, as the block's links do, since the block sends its counts again only after two repeats of the peer's
  frame.


Power
=====

The block's supply pins are ``VDD`` and ``VSS`` on the M8 and M9 mesh, where the parent grid lands. Below it,
M5 and M6 straps reach the macros' M4 supply pins, and M1 and M2 follow the rows. Signals use M1 to M7 only, so M8
and M9 carry only the grid.

The block keeps its static drop within 2.5% per rail at the workload's power, counting 3 mW for each of its 14
SRAMs. This is the block's share. The parent's grid adds its drop, so the parent must budget its levels
against the package limit. Idle and full-load power reports are handed over, taken from the testbench's idle
window and sustained workload.


Scan
====

The block has 19 scan chains, one set per clock domain, so that no chain crosses a clock.

.. table:: Scan chains

   ==========  ============  ==========================================
   Chains      Clock         Pins
   ==========  ============  ==========================================
   0 to 15     core_clk      ``scan_in[15:0]``, ``scan_out[15:0]``
   16          fab_clk       ``scan_in[16]``, ``scan_out[16]``
   17          cfg_clk       ``scan_in[17]``, ``scan_out[17]``
   18          probe_clk     ``scan_in[18]``, ``scan_out[18]``
   ==========  ============  ==========================================

- Chains are stitched by location after global placement and ordered again along the clock tree once it is
  built: the flops of one clock leaf follow each other, sibling subtrees follow each other with the later-clocked
  first, and each domain's order is cut into its chains of equal length. The order is known only from the routed
  database and is handed over with it.
- ``scan_en`` selects the scan inputs and opens every clock gate through its test enable. It has a buffer
  tree inside the block.
- ``scan_mode`` holds every reset synchronizer released, so a reset pin cannot disturb a shift.
- No chain ends on a synchronizer's first stage, and the reset synchronizer flops are not in any chain.
- In functional mode both ``scan_en`` and ``scan_mode`` must be held low.


Hand-off views
==============

``make views`` builds every view into ``build/views/`` from the final routed database, and ``make signoff``
rebuilds that layout from a clean checkout first. A view is never older than the final database, and the views
are moved into place only once all are written.

.. table:: Views

   ======================================  ========================================================================
   File                                    Content
   ======================================  ========================================================================
   ``sines_dtm.gds``                       merged layout of the block with its macros
   ``sines_dtm.lef``                       abstract with every signal pin on the die edge and ``VDD``, ``VSS`` on
                                           M8 and M9
   ``sines_dtm_slow.lib``, ``_typical``,   timing model of the block at SS, TT and FF, each written alone
   ``_fast``
   ``sines_dtm.v``, ``sines_dtm.def``      routed netlist with scan, and the routed layout
   ``sines_dtm.spef``                      extracted parasitics, one file for every corner
   ``func.sdc``, ``shift.sdc``,            constraints of the two modes as the block was signed off
   ``common.tcl``
   ``reports/``                            clock latencies at SS, FF and TT and the idle and full-load power
   ``manifest.txt``                        size and hash of each view, the commit and the final database
   ======================================  ========================================================================

- Each timing model is written with only its corner loaded, because with several corners loaded the fast model
  takes the slow clock-to-output delays and hides hold misses at the parent.
- The models are written with the input ports undriven, so that the parent's drivers set the slews.
- The models' delay arcs carry no derate, while their setup and hold arcs include the block's derate. The parent
  must derate the block's cell as its other cells (5% early and late).
- The model writer leaves out exceptions that name an end point, among them the crossing bounds. The parent
  applies them from ``common.tcl``.
- The kit has one set of extraction rules, so one SPEF serves all three corners.
- The SRAM macros have typical-only views, so every timing figure that rests on them is an estimate. Each Liberty
  model says so in its comment, and the power report marks its macro row.
- The models keep the router's timing of gate inputs that switch together. A parent timer that does not
  model it reads the same layout with more margin: on R6 the open timer OpenSTA gave up to 21.1 ps more hold
  margin at the AXI write ports (``axi_wdata[8]``) and never more than 0.18 ps less at any port (``make
  check-open-timer``, run record "Release run of R6"). Timed on the models, the parent stays on the pessimistic
  side.
- The SDC files take the port budget script of the sign-off command, ``/opt/signoff/sdc.tcl``, which the manifest
  lists with its hash.

``make check-views`` reads the abstract, each corner's model and a netlist that holds the block as one cell into
a fresh timer, times every port with the handed-off SDC, and compares with the flat routed layout. It
fails where a port is missing on one side or the model is more than 5 ps optimistic.


Status
======

The RTL and the outline are frozen, with the changes since listed in the Sines-DTM specification, section RTL
freeze. Release 1.0 is commit b4c3bcb, built as layout R6 (run record "Release run of R6"). The views above are now
built from the layout R9, which carries eleven repairs to the RTL and the functional constraints made since release
1.0 (run records "Function repairs: R8" and "Core reset crossings: R9"). ``make signoff`` built R9 from a clean
checkout, with our checks, the views, the reports and the read-back all passing. Its whole sign-off run gave
SIGNOFF PASS with 28 checks. Its release run passed on commit c0938e2, so release 1.1 is R9 at that commit (run
record "Core reset crossings: R9"). These items remain:

- The sign-off command's rtl check takes 9,482 of its 77,425 compare points from random simulation. Our
  equivalence check proves the final netlist equal to the RTL.
- The read-back finds every port's model within 6.9 ps of the flat layout at SS and 4.0 ps at FF, the model
  being the pessimistic side, and never more than 0.18 ps optimistic.
- Every timing and power figure through the SRAMs is an estimate, because the macros have typical views only.

An integration can start from the port list, the pin sides, the budgets and R9's views.
