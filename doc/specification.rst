=========================
Sines-DTM specification
=========================

Sines-DTM is the packetized multi-drop debug transport on the I/O die of a nine-die package. A debug probe, the
platform controller's firmware download over AXI4 and the management controller's register port end here. Every
access leaves as a packet on one of eight die links or on the local access port of the I/O die, and packets
between two dies are forwarded through the block. We build it as one flat block, ``sines_dtm``, in ASAP7 at
1.0625 GHz (941 ps), with 113,943 standard cells after synthesis and 14 SRAM macros. The plan's estimate of
about 50,000 instances was too low, for the reasons given under Size.

The ports, packet formats, link protocol and registers are specified in the Sines-DTM interface. This
document covers how the block is built to meet them. Figures marked as estimates rest on the typical-only SRAM
views or on the plan's cell count, and are replaced by the trial netlist's figures.

.. contents::
   :local:
   :depth: 1


Units
=====

.. table:: Units

   ===============  ===============  ===================  =========================================================
   Unit             Clock            Region               Function
   ===============  ===============  ===================  =========================================================
   ``probe_dp``     probe_clk                             SWD and JTAG debug port, DP registers, WAIT and sticky
                                                          error
   ``probe_sync``   probe, core                           four-phase handshake for one AP register access
   ``ap_bank``      core_clk         host                 nine AP register models, builds AP command packets
   ``cmd_queue``    core_clk         host, download       debug queue ``u_cmdq_dbg`` and download queue
                                                          ``u_cmdq_dl``
   ``axi_slave``    fab, core                             AXI4 slave, write data FIFO to core, write response
                                                          return
   ``download``     core_clk         download             two download banks and the packetizer
   ``host_port``    core_clk         host                 merges both queues onto switch port 0, inserts tags
   ``switch``       core_clk         switch               10x10 crossbar and allocator, dead outputs
   ``lap_port``     core_clk         switch               local access port, switch port 1
   ``link``         core_clk         north, south         link layer of links 0 to 7, switch ports 2 to 9
   ``scoreboard``   core_clk         host                 tag rings, response stores, in-order retirement
   ``cfg_regs``     cfg, core        host                 register port handshake and registers
   ``clock_ctrl``   core_clk         ungated              five region clock gates, wake flops, core reset
                                                          synchronizer
   ===============  ===============  ===================  =========================================================

Each unit is one module in a file of the same name, except the switch, whose module is ``crossbar`` (instance
``u_switch``) because its plain name is a C++ keyword that stops the simulator's build. SRAMs, clock gates and
synchronizers sit behind the wrappers ``sram_sp_256x64``, ``sram_2p_128x64``, ``sram_2p_64x64``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``, and the macro inside each SRAM wrapper is named ``u_macro``.

Size
----

The plan asked for about 50,000 standard-cell instances. Synthesis of commit c9c0217 gives 113,957 cells with the
14 macros, of which 24,159 are flops (113,851 and 24,123 at commit 9bfa789, which the table counts), and no setting
of ``OUTSTANDING`` brings it near the plan (see Pipelines). With the RTL changes since freeze, synthesis gives
113,233 cells, 24,782 of them flops (R9). The table counts the synthesized netlist by unit with
``scripts/unit_cells.py``. Registers, macros and clock gates carry their unit's name, and any other cell is counted
with the unit of the nearest named cell that it drives.

.. table:: Cells by unit after synthesis at commit 9bfa789

   ============================  =======  ==================================================
   Unit                            Cells  Main contents
   ============================  =======  ==================================================
   ``u_link0`` to ``u_link7``     66,676  8,290 to 8,390 each: two receive buffers, CRC trees,
                                          transmit, skid and replay registers, abort marks
   ``u_switch``                   20,766  crossbar data paths, allocator, credit counters
   ``u_scoreboard``                5,568  slot state, timers, retirement
   ``u_lap_port``                  5,407  receive buffers and packet checks
   ``u_ap_bank``                   3,330  AP register models
   ``u_cfg_regs``                  3,119  registers and counters
   ``u_axi_slave``                 2,797  AXI4 slave and FIFO crossing
   ``u_download``                  1,784  bank control and packetizer
   other units                     4,111  probe, queues, host port, clock control
   ports only                        293  output drivers that reach no register
   ============================  =======  ==================================================

The links and the switch hold 77% of the cells. Every flit buffer outside the retry, command, response and
download memories is built from flops, because each holds only a few flits per class and is read in the cycle, and
each of the eight links carries separate 66-bit CRC trees and transmit registers. The block is therefore
floorplanned and timed for about 114,000 cells, and the die area follows from that netlist (see Floorplan).


Pipelines
=========

Logic depth is set in the RTL for 941 ps at the slow corner, which leaves roughly 20 to 25 gate levels between
flops. Because an SRAM read takes 240 ps from the clock to its output, its data is registered before any wide
logic. Allocation and crossbar traversal are in separate cycles, as are CRC checking and credit checks.

Forwarding
----------

A flit between two awake ports takes five rising edges from the receive pins to the transmit pins.

.. table:: Forwarding path

   =====  ================  =============================================================================
   Edge   Unit              Step
   =====  ================  =============================================================================
   1      link              receive pin register
   2      link              CRC and sequence check, route from ``dest``, write into the class receive
                            buffer. The head is visible to the switch after this edge.
   3      switch            allocation, round-robin per output over (input, class) requesters with credits
                            for the whole packet. The grant is registered.
   4      switch            crossbar traversal into the output register
   5      link              transmit register, with sequence number and CRC, drives the pins
   =====  ================  =============================================================================

The route is known after edge 2, and ``route_req`` then wakes a sleeping destination region one cycle before
allocation, so the transmit register is clocked in time. The switch allocates the next packet while the current
one streams, so packets follow each other on an output without an idle cycle. A grant is charged to the output's
credit count in the next cycle. The registered room flags also give the room left after a pending charge of one
or two flits, so the next packet of the same class can be granted in that cycle, and header-only packets leave at
one flit per cycle too. A longer charge holds back its class for that cycle, which its packet covers while it
streams.

A packet starts only with credits for all its flits, and shorter packets must not keep it from its output for long.
Each output holds one reservation per class, given in round-robin order among all requesters of the class that wait
for it, whether their credits suffice or not. From the next cycle only the holder is granted in that class, and the
owner of the output does not carry straight on with its own next packet while another requester holds the
reservation of its class. Returning credits thus collect for the holder until its whole packet fits. A waiting
packet gets the reservation after at most nine others of its class have been served, and then waits for its credits
and for at most one packet of each requester of the other class. If its credits never return, the output dies after
DEAD_TIMEOUT cycles.

Download drain
--------------

A full or committed bank is read one word per cycle into the download queue. Each line becomes a header, which is
built from the bank's die and line counter without a read, and eight data words. The bank thus delivers 9 flits in
9 cycles, and the SRAM idles in the header cycle. The download queue, host port, switch and link each move one flit
per cycle, so a full bank of 32 lines leaves in 288 cycles, one packet every 9 cycles, as long as the queue has
space and the die returns credits in time. The host port keeps the download queue on port 0 while a bank drains,
and debug packets go between banks.

Tag loop
--------

A download packet holds a tag slot from the cycle the switch takes its header from the host port until the die's
write response has retired and the freed slot is seen by the host port. Inside the block this loop takes 21
cycles, as traced in the top-level testbench with the die model's turnaround stepped from 40 to 60 cycles.

.. table:: Tag slot loop inside the block

   ==============================================================================  ======
   Step                                                                            Cycles
   ==============================================================================  ======
   header from the host port through the crossbar and transmit register            3
   eight data flits behind the header                                              8
   last flit from our pins into the die's receive register                         1
   response through our receive register and check into the receive buffer         2
   allocation of port 0 and crossbar into the scoreboard                           2
   scoreboard hit register and slot update                                         2
   retirement and slot release                                                     2
   free slot seen by the host port                                                 1
   ==============================================================================  ======

With a remote turnaround of X = 40 cycles (the die model's, from the cycle it captures the last command flit to
the cycle it sends the response), a die needs at least ``(21 + X) / 9`` = 6.8, so 7 slots, to keep one packet
leaving every 9 cycles. The plan set ``OUTSTANDING`` at 16 and let the trial synthesis move it within 8 to 24
toward 50,000 instances. The block came out between 107,827 and 115,473 cells over that range, so we use 8, the
setting nearest the estimate. It covers a loop of 72 cycles and so a turnaround of up to 51 cycles, adapter
delays included. A slot freed later than that misses the crossbar's continuation window and costs two cycles
(at X = 52 every eighth header leaves 11 cycles after the one before).

A quarantined slot is passed over in one cycle at the tail of the ring and in one at its head, and the loop then
runs on the slots that are left.

Peer receive buffer
-------------------

Because a packet is granted only with credits for all its flits, the peer's command buffer must cover one packet
plus the credit loop. Let flit j leave our transmit pins in cycle j. Its credit is usable at our allocator after
the credit return time ``R``.

.. table:: Credit return time R

   ============================================================  ===========
   Step                                                          Cycles
   ============================================================  ===========
   adapter, flit direction                                       A\ :sub:`f`
   peer receive register, check and buffer write                 2
   flit leaves the peer's buffer, count updated                  1
   peer status frame register                                    1
   adapter, status direction                                     A\ :sub:`s`
   our status capture and credit limit register                  2
   ============================================================  ===========

The packet that starts in cycle 9p is granted 3 cycles earlier, and needs the credit of flit 9p + 8 - D, where D is
the peer's depth. Sustained rate then needs ``9p + 8 - D + R <= 9p - 3``, so ``D >= 11 + R = 17 + A_f + A_s``.
Without adapter delay this is 17 flits, and a depth of 32 covers adapters that add up to 15 cycles in the two
directions together. We therefore require at least 32 flits of command receive buffer in every peer, and the
testbench's die model has exactly 32 per class, drains its buffer at one flit per cycle and has no adapter delay.
The block's receive buffers hold 9 flits per class, one longest packet, which is the least that lets a packet be
granted whole. Traffic from the dies has no specified rate, and the buffers of the eight links and the local access
port are already the largest share of the cells, so a deeper buffer would only add area.


Memories
========

.. table:: Macros (LEF sizes)

   ===============================  ==================  ===========  ========  =========  =========
   Instance                         Macro               Size um      Area um2  Pins       Region
   ===============================  ==================  ===========  ========  =========  =========
   ``u_download/u_dl_bank0``, 1     fakeram_256x64      16.72x42     702       141        download
   ``u_cmdq_dbg/u_store``           fakeregfile_128x64  8.36x33.6    281       212        host
   ``u_cmdq_dl/u_store``            fakeregfile_128x64  8.36x33.6    281       212        download
   ``u_scoreboard/u_rsp0``, 1       fakeregfile_128x64  8.36x33.6    281       212        host
   ``u_linkN/u_rb``, N = 0 to 7     fakeregfile_64x64   8.36x28      234       210        north, south
   ===============================  ==================  ===========  ========  =========  =========

The 14 macros take 4,401 um2. Every macro is on core_clk, and none has two clocks. Reads are synchronous with one
cycle of latency, and a read of the address written in the same cycle returns the old word. The kit gives these
macros only a typical Liberty view, so their timing carries a 10% derate and every figure that rests on them is an
estimate.

- Download banks hold 32 lines each. Their single port is written from the FIFO or read for the drain, never both
  in one cycle, because a bank is either filling or draining.
- Command queues keep first-word fall-through with prefetch registers, so they read and write one flit per cycle.
- Response stores hold dies 0 to 4 (store 0) and dies 5 to 8 (store 1) at entry ``(die - first) * OUTSTANDING +
  tag``, so 5 x 24 = 120 entries fit in 128 at the top of the range.
- Each retry buffer is written at ``seq mod 64``. Abort marks are kept in a 64-bit flop vector beside it, since
  the macro stores only the 64 data bits.
- A replay reads the retry buffer ahead into a two-word replay buffer. A read is issued only when the word at the
  macro's output is sure to find room there, from registers alone, and the adapter's ``tx_ready`` only pops the
  buffer. No input reaches a macro pin in the cycle, which ``make check-port-macro`` holds for every macro.


Clocks and resets
=================

The four clock domains and their resets are listed in the Sines-DTM interface, section Clocks and resets. Inside
each domain every flop uses a synchronous active-high reset from that domain's ``reset_sync``, because ASAP7 scan
flops have no asynchronous reset. Only the synchronizer flops reset asynchronously. In scan mode the synchronizers
are held released.

Every region gate is open while the core is in reset (the wake flops reset to awake). The synchronous reset
therefore reaches the gated flops. The wake flop copies that enable the receive readies reset to asleep instead,
and ``core_rst_n`` itself gates those pins, so that no ready is high between the reset pin falling and the second
edge, at which the gated ready registers are cleared.

Crossings
---------

Each crossing is reset as a unit. While either side is in reset both halves are held in reset, and each side's
reset status reaches the other through a held four-phase handshake, so a reset pulse of one core cycle is seen
even while probe_clk is stopped. A port stays not ready until both sides are out of reset.

.. table:: Crossings

   ========================  ==============  ====================================  =================================
   Crossing                  Direction       Scheme                                Bound
   ========================  ==============  ====================================  =================================
   AP access                 probe to core   four-phase request and acknowledge,   request seen in 3 core cycles,
                                             data held stable                      acknowledge in 3 probe cycles
   Register access           cfg to core     four-phase request and acknowledge,   request seen in 3 core cycles,
                                             data held stable                      acknowledge in 3 cfg cycles
   Write data FIFO           fab to core     Gray pointers, flop storage           word visible in 3 core cycles
   Burst done                core to fab     handshake, one per burst              3 fab cycles each way
   Reset status              each pair       held four-phase handshake             3 cycles of each clock per phase
   ========================  ==============  ====================================  =================================

Each bound counts a two-stage synchronizer as at most three cycles of the receiving clock. A synchronized request
waits at least two receiving cycles after its data became stable, so the data paths need only a skew below one
receiving period. The Gray pointer paths need a skew below one sending period, so that at most one bit changes
between samples. Constraints bound these paths with a maximum delay and no hold check, each with its reason.

The write data FIFO must hold the pointer round trip to pass one beat per fab cycle. A beat written at a fab edge
is seen by the core after at most 3 core cycles (2.3 fab cycles), popped in the next core cycle, and its freed
slot is seen by the fab side after 3 fab cycles and one registered compare. This is about 7 fab cycles in total,
so the FIFO needs at least 8 entries.

After a fab reset alone the FIFO is cleared in three steps so that no stale word is read. Pushes and pops first
stop on both sides through the reset status handshake, both halves are then cleared, and only then are they
released. The pointers take no part in the domain reset, but the write pointer does not advance while it is high.
Since ``fab_rst_n`` itself drops the AXI readies, a beat that the pins refused at the first edge of the reset is
then stored beyond the pointer and never read.


Regions and gating
==================

core_clk enters at the middle of the west edge. A short balanced trunk drives five region clock gates placed
together near the root, and a sixth, ungated branch (``clk_free``) carries the wake flops, the synchronizers, the
reset synchronizer and the link status capture.

.. table:: Region wake requests

   ========  ========================================  =========================================================
   Region    Contents                                  Wake request (OR)
   ========  ========================================  =========================================================
   north     links 0 to 3 and their retry buffers      link wake terms of links 0 to 3, ``route_req`` toward them
   south     links 4 to 7 and their retry buffers      the same for links 4 to 7
   switch    crossbar, allocator, local access port    switch busy, local access port busy, raw ``lap_rx_valid``
                                                       and ``dlN_rx_valid`` pins, link receive pin registers
                                                       holding a flit, any switch input valid
   host      AP models, debug queue, host port,        probe and register requests, debug queue not empty,
             scoreboard, response stores, registers    download queue not empty, ``route_req`` toward port 0,
                                                       scoreboard, AP bank and host port busy
   download  banks, packetizer, download queue,        FIFO not empty, download retirements pending, download
             FIFO core half                            busy, download queue not empty
   ========  ========================================  =========================================================

A link's wake term covers the raw ``rx_valid`` pin, a flit in its receive pin register, a change on its status
inputs, two repeats of the peer's frame since its own last frame, receive buffers not empty, unacknowledged flits,
credits or acks not yet reported, status repeats pending, a replay in progress, an initialization not complete and
a switch output flit waiting for it. A link therefore sleeps only once both directions have settled and its last
status frame has been repeated.

Every ready, pop or valid that hands data into another region is ANDed with that region's ``region_en``, so a
unit never takes a transfer in a cycle in which its clock does not tick.

Wake timing
-----------

The wake request is registered in the wake flop on ``clk_free``, and the flop's output goes straight to the gate
enable with no logic between. A region therefore runs from the second edge after its request.

A flit that arrives on a sleeping link is held by the adapter, because ``rx_ready`` comes from ``region_en`` and is
low. Counting as in the forwarding table, the raw ``rx_valid`` sets the wake flop at edge 1, where an awake link
would have captured the flit. The registered ``rx_ready`` rises at edge 2, and the flit is captured at edge 3, two
cycles late. It reaches the transmit pins after edge 7, so the 5-cycle bound holds between awake ports and a
sleeping source adds two cycles. The switch's wake sees the same raw valid and then the flit in the link's receive
pin register, which also keeps the link awake, so both regions run from the capture on and a one-flit packet is
not delayed when the raw valid falls.


Floorplan
=========

The sizes below were estimated before the first synthesis. The outline that the layout uses is the frozen one
further down.

- Core area. With about 7,000 um2 of standard cells and 4,401 um2 of macros at 53% utilization, the core needs
  ``11,401 / 0.53`` = 21,500 um2. At 2:1 this is 207 x 104 um, which we round to about 210 x 105 um.
- West column. It holds the host and download logic, both banks, both command queues and both response stores,
  2,528 um2 of macros with 1,130 macro pins. Its logic of 1,700 to 1,900 um2 needs 2,830 to 3,170 um2 of rows at
  60% local density. With the macros and about 1,000 um2 of halos and channels this is 6,400 to 6,700 um2, or 61 to
  64 um at 105 um height. We plan about 75 um, which leaves room for the pin channels.
- Link columns. The remaining width of about 135 um gives four columns of about 34 um. Each holds a north and a
  south link with their retry buffers (8.36 um wide) flush with the core edge under their pins, and the switch in
  the middle band.
- Macros are only flipped, never rotated, because their pins are horizontal M4 stubs, and they face the logic that
  uses them. Channels between macros are kept free of cells with blockages.

Pins follow the Sines-DTM interface, section Die links. Die links 0 to 3 are on the north edge and 4 to 7 on the
south edge, west to east, each in its adapter order. All other pins are on the west edge, with core_clk at its
middle.

Frozen outline
--------------

The outline was frozen at RTL freeze, when the synthesized netlist held 15,655 um2 of standard cells and 4,401 um2
of macros, which filled 53% of the core below. The RTL changes since then bring the standard cells to 16,594 um2,
and R9 fills 56.0% of the core at the floorplan. The core is twice as wide as it is tall, its height is a whole
number of rows, and a margin of eight rows separates it from the die edge on every side.

=====  ==========  ===========  ==========
Area   Width (um)  Height (um)  Area (um2)
=====  ==========  ===========  ==========
Die    279.396     141.750      39,604.4
Core   275.076     137.430      37,803.7
=====  ==========  ===========  ==========

The die is larger than the estimate above because the netlist is about twice the planned size. The locked sign-off
limits hold the die area as a goal of at most 39,605 um2.


Power grid
==========

M1 and M2 follow the rows. Straps on M5 and M6 reach every macro's M4 supply pins, and a mesh on M8 and M9
carries the block's supply pins, where the parent grid lands. Signals stay on M1 to M7. The static drop must stay
within 2.5% per rail at the workload's power, counting 3 mW per SRAM. The 14 macros then draw 42 mW, about as much
as the logic (estimate), so the strap pitch over the macro column is set from the drop report.


Timing budgets
==============

Every core_clk path must fit 941 ps at SS, 0.63 V and 100 C with 5% OCV, 28 ps of setup uncertainty, and with
scan flops and clock gates in place.

.. table:: Port budgets (setup, at the boundary register)

   ======================  =========  ============  ===========  ==========================
   Interface               Period     External      Uncertainty  Left inside, less setup
   ======================  =========  ============  ===========  ==========================
   Die links               941 ps     470 ps        28 ps        443 ps
   Local access            941 ps     330 ps        28 ps        583 ps
   AXI4                    1250 ps    500 ps        37.5 ps      712 ps
   Register port           4 ns       1.6 ns        120 ps       2.28 ns
   Probe, SWDIO, TMS, TDI  20 ns      9 ns          600 ps       400 ps, from the clock pin
   Probe, TDO              20 ns      9 ns          600 ps       10.4 ns, from the clock pin
   ======================  =========  ============  ===========  ==========================

Port budgets count from the mean clock arrival at the registers. The probe pins count from the probe clock pin,
because that clock arrives from the debug pins with its data, and so does ``probe_rst_n``, which comes in with
them and has 40% of the period as the other resets. The host drives SWDIO, TMS and TDI from the falling edge and
samples SWDIO on it, so these pins and ``probe_swd_sel`` have half a period less their 9 ns. TDO, its enable and
``probe_sticky_err`` count from the rising edge. Every die link input goes straight to a register near its pin.

Wake enable path
----------------

The wake flop sits on the ungated branch and is clocked about 200 ps after the gate it drives, and the gate
captures its enable one period after its clock edge. We take 941 ps, less the 200 ps launch offset, 28 ps of
uncertainty, about 20 ps of OCV on the two clock paths, and about 170 ps for the flop's clock-to-output and the
gate's setup at SS. This leaves about 520 ps for the wire, which covers about 250 um of buffered route, so every
wake flop sits within 250 um of its gate.

Hold
----

Hold is checked at SS and FF with 10 ps of uncertainty. The macros need about 50 ps of hold on their inputs
(estimate, typical view). Their registers launch with about 30 ps of clock to output at FF, so each SRAM is
clocked ahead of its branch's registers: the tree step moves its own leaf buffer up the branch, to the tree net
that brings it nearest 40 ps before the mean of the branch's registers at SS (``CTS_MACRO_CLOCK_LEAD``), before
the branches are balanced. The SRAMs' input paths had at least 123 ps of setup slack at SS and their reads 500 ps,
and the tree's skew, macros counted, stays within 80 ps (77.6 ps at SS in R9). R9 keeps 672 hold buffers on macro
inputs, against 2,834 in R6.

A shift path from one scan flop to the next has no logic, so any clock arrival by which the capturing flop trails
the launching one, and the 5% OCV on the clock paths that the two do not share, must be padded with hold
buffers. The chains are therefore ordered again once the tree is built (see Scan in the integration notes).
The die link inputs count from the mean clock arrival with no least delay, and their registers lie on the link
branches, so each input still needs a hold buffer or two at FF: 3,172 of R9's 3,984 hold buffers. After routing,
the layout is extracted and every end point below the flow's 5 ps hold margin at either corner gets one more
buffer (flow/eco.tcl).

Cells
-----

We use RVT and LVT first and SLVT only where slack needs it, at most 35% of instances. After routing, the ECO
swaps every cell of the worst path into an end point below 5 ps of setup at SS to its SLVT twin, which keeps the
footprint and the pins (flow/eco.tcl).


Idle power
==========

Idle power is the standard-cell power with links idle and no probe or download traffic, and must stay within 15% of
the full-load figure. In idle all five regions sleep once their links have settled, and only the trunk, the ungated
branch, the fab_clk and cfg_clk domains and leakage remain. The fab_clk and cfg_clk registers sit behind local
clock gates for this reason, and at least 90% of core_clk flops sit behind the region gates. The workload run
prints the times of its sustained phase and of its idle window, so that one run gives both power figures.

Full load is the sustained phase, in which five dies and the local access port each send commands with at most
two idle cycles between them and six outstanding, while the download streams full banks and the probe reads and
writes. It ends when the download has finished or the first source has sent its 400 commands, whichever comes
first, so that no part of it runs with a source stopped. The idle window is 3,000 core cycles, taken 600 cycles
after the last response, with no activity at any pin.


Rules from the review
=====================

The plan review and a second round of review cases settled the rules below. The Sines-DTM design review lists
each finding and the run that covers it.

- Dead output. An output for which something has waited DEAD_TIMEOUT cycles with no flit leaving its output
  register, or whose link is not UP, is dead, and packets toward it are discarded whole at every input in both
  classes. A packet cut by the change is completed toward the port with aborted padding flits, so framing holds at
  the peer. Discarded host commands retire with an error, so one die that stops taking flits costs only its own
  accesses. A dead output keeps the switch region awake until it recovers.
- Late responses. A timed-out slot is quarantined until its late response arrives or the link re-initializes, so
  a late response never completes a newer command with the same tag. Initialization is the confirmation that the
  peer dropped every earlier command and response.
- Truncated packets. A link that leaves UP in mid-packet makes the switch drop the rest of the outgoing packet
  and release the output, and completes a partly forwarded incoming packet with aborted padding flits. The abort
  mark is CRC-covered (inverted CRC), so receivers discard the packet and framing stays intact.
- FIFO reset. The write data FIFO is cleared only after pushes and pops have stopped on both sides, and its
  pointers stay out of the domain reset, so no word is read that was not written.
- Accepted AXI bursts. The fab side tracks accepted bursts. After a core reset it answers each with SLVERR and
  drops its remaining beats. The register port answers a pending request with an error.
- Peer buffer. Peers must have at least 32 flits of command receive buffer (derived above), and the die model has
  exactly that.


Protocol model checking
=======================

The link protocol (go-back-N with cumulative ack and nak, status frames with cumulative two-class credits and
initialization after a reset on either side) and the transmit and retry pipeline are model-checked in Murphi before
their RTL is written, with ``make model``. The models, their sizes, what they leave out and what they found are
recorded in the notes "Model checking of the die link", and each counterexample has a directed test.


Verification
============

A Python reference model is written from this specification and the Sines-DTM interface. The self-checking
top-level testbench is written from the interface, not from the RTL, and each run ends with ``BENCH PASS`` or
fails.

.. table:: Testbench runs

   ===============  ============================================================================================
   Run              Covers
   ===============  ============================================================================================
   workload         sustained download of several full banks and a committed partial bank, probe accesses
                    during the downloads, forwarded and local access port traffic from every source at once,
                    then an idle window. Prints ``FIGURE download_packet_cycles`` (at most 9) and the times of
                    the full-load phase and the idle window.
   link_errors      CRC errors, damaged headers, naks in mid-packet, damaged and lost status frames, replay timer,
                    credits returned after the link region sleeps, then replays on every link while its adapter
                    stalls half the time, with lost headers, lost body flits and lost naks, and replays on
                    link 0 over a cut packet and a packet with an aborted header between good writes, slots
                    held by an aborted answer and by a lost answer of the local access port, a die's command
                    after a run of damaged credit frames from the block
   init             core reset and peer reset in mid-traffic, initialization, LINK_DOWN retirement, no stale
                    response accepted, truncated packets aborted, a late answer counted in ERR_COUNT, slots
                    held by lost and late answers with every access ending within the response timeout and
                    download lines to other dies going on
   forwarding       5-cycle bound between awake ports (asserted) and 7 from a sleeping source, for packets of
                    1, 2, 3 and 9 flits from die links and the local access port, sleeping destination regions,
                    header-only packets back to back at one per cycle from one source and from eight, download
                    into a sleeping block
   credits          command credits exhausted toward a die while responses flow to it, dead die costing only its
                    own accesses, a download line waiting for a tag of a die whose slots are all held while a
                    debug read of another die passes it, 3- and 9-flit packets from the host and a line from the
                    local access port to a die that takes a command flit every other cycle under a stream of
                    2-flit reads, a dead output toward a die with a 4-flit response buffer coming back, an output
                    that dies while both its classes are reserved taking both from other sources again, accesses
                    and download lines to a die that never answers and after a cut line, each ending within the
                    response timeout
   resets           each domain's reset alone in mid-traffic and an access in the first cycle after it, a short
                    core reset with probe_clk stopped, SLVERR for accepted bursts, no stale FIFO word, a core
                    reset swept across a register write and an SWD write (performed once or answered with an
                    error), CTRL/STAT over JTAG, every ready output low from the fall of its reset pin
   probe            SWD framing, DP registers, the AP model (CSW rules, auto-increment wrap, BDn, posted reads,
                    WAIT, sticky error, security rules), CTRL/STAT fields, overrun detection, WDATAERR and
                    each ABORT clear bit
   registers        every register, reset values, ``cfg_err`` cases, then JTAG framing, DPACC and APACC scans
                    and a posted APACC read that follows a write, then 256 back-to-back SWD writes of DRW that
                    fill a 1 KB block of one die, each checked at the die. The probe clock runs from the core
                    clock during the burst, so the writes start at every core cycle modulo 256.
   ===============  ============================================================================================

Every die model and the local access port model check each packet's header fields, length and download line
address against the Sines-DTM interface. Unit benches cover the link (error injection, resets on either end,
credit exhaustion and the counterexamples of the models), the switch, the memory units, the AP bank and the
control units. The probe and register benches sweep a second core reset across the cycles after a first one in
which a request is held.
Our scripts also run a scan shift simulation through every chain and a short four-state simulation in which no
control output is unknown after reset.

The mutation check of the sign-off command runs on the top-level testbench. Five mutants of its sample cannot be
seen at the block's ports, and no test can catch them there:

- ``probe_jtag``, the Update-DR arm of the next-state case stuck off. The default arm gives the same next state.
- ``link``, the status frame interval counter with bit 2 inverted. The counter still reaches 15 after exactly
  15 steps, so every status frame leaves in the same cycle.
- ``ap_bank``, the queue space that a read packet needs taken as 9 or 10 entries instead of 2. The AP bank
  starts an access only after the previous command has taken its tag, so at least 126 of the debug queue's 128
  entries are free whenever the space is tested.
- ``ap_bank``, the AP select register loaded when no access is valid. The probe crossing holds the AP select
  stable for three core cycles before an access is valid, so the register holds the same value.
- ``crossbar``, the host output's response reservation kept until a grant in its class, whether or not its
  holder still waits. The host output never dies, and a response that waits for it leaves its input only by that
  grant, because receive buffers keep their packets over a link initialization and the regions stay awake while
  a head is valid.

The switch's unit bench catches the last one at every output, and the credits run catches it at an output that dies
with its reservations held. The AP bank's unit bench catches the two before it. It drives noise on the access
fields in every cycle but that of the valid, offers the debug queue exactly the packet's length, one entry less or
plenty, and checks every flit of 400 random packets. ``make unit-mutants`` (part of ``make test``) runs these three
mutants in their RTL form against their benches and fails unless the bench fails on each. By the reasons above, the
first two give the same outputs as the design, so no bench can catch them.


RTL freeze
==========

The RTL was frozen at commit ``7601388``, after the first routed layout and its whole sign-off run had called for
no change to it. From then on an RTL change needs a reason from a report, a review finding or a failing test, and
is listed below with that reason.

========  ===========================================================================================
Commit    Change and reason
========  ===========================================================================================
3c04a04   ``link_tx`` issues replay reads into a two-word replay buffer from its occupancy, not from
          ``tx_ready``. R2's worst setup path in the flow (+0.1 ps) ran from ``dl5_tx_ready`` through
          three hold buffers to the read enable of link 5's retry buffer, so the adapter's delay, the
          macro's hold buffers and its setup shared one cycle.
9bfa789   ``scoreboard`` declares ``slot_owner`` as a packed vector per die. Sign-off's register-by-register
          proof read the unpacked array of single bits with the slots in the opposite bit order and
          paired the 72 owner bits and ``stage_owner`` with the wrong netlist registers. The function
          is unchanged.
444b4eb   ``cfg_regs`` adds the scoreboard's count of responses without an outstanding tag to
          ERR_COUNT's discard field, as the interface requires. The count was kept but never read, which
          lint showed, and the bench's late-answer case now checks it. R3 and its whole run predate this
          change.
c9c0217   ``scoreboard`` packs ``slot_state`` and ``slot_status`` per die, and ``flit_fifo`` gives a ring
          of one entry constant pointers. Sign-off's RTL reader and our netlist named the two-level
          unpacked arrays differently and disagreed on keeping a pointer register that never leaves 0,
          so R3's rtl check found 512 registers differing. The function is unchanged.
a32d330   ``probe_dp``, ``probe_swd`` and ``probe_jtag`` give CTRL/STAT every field of the interface
          (ORUNDETECT, STICKYORUN, WDATAERR, both power-up pairs). Both front ends report an access
          answered WAIT, ABORT decodes bits 2 to 4, and any sticky flag stops AP accesses. CTRL/STAT had
          read 0 apart from STICKYERR, so a debugger's power-up handshake could not complete, and a bad
          data parity set STICKYERR.
d81b286   ``probe_sync`` and ``cfg_regs``: after a core reset the core side waits until its reset notice
          has been acknowledged and withdrawn before it takes a request. A request that the far side raised
          just before it saw the reset was answered with an error and then performed.
f914d86   ``scoreboard``: the tail of a die's ring passes quarantined slots, and the head passes slots
          that hold no command. A timed-out slot had blocked its die's ring until a late response or a
          re-initialization, and with it the probe port and every download.
626d0f2   ``host_port``, ``scoreboard`` and ``sines_dtm``: a command that has waited RSP_TIMEOUT cycles
          for the slot at its die's tail is discarded with TIMEOUT, and so are later ones toward that die
          until that slot is free. A command without a tag had held the queue that serves every die.
97c4393   ``scoreboard``: the switch's take selects last between values built from the slot states, to
          keep the ring's new logic off the switch's pop path.
ee312ee   ``host_port``: the tag-wait counters start from a registered flag. Synthesis had left them
          about 0 ps of slack.
eab811f   ``link`` sends its counts again after two good frames that repeat the peer's last one since its
          own last frame. Once its counts had gone out twice only a changed frame woke it, so two damaged
          credit frames in a row stopped a die's traffic toward the block.
367e37b   ``link_rx`` adds the receive pin register's valid to the link's wake term, and ``sines_dtm``
          adds it to the switch wake. A one-flit packet's raw valid falls as it is captured, so its header
          reached the allocator a cycle late (6 cycles between awake ports).
2508a21   ``clock_ctrl`` resets the ready-enable copies (``link_en`` and the new ``lap_en``) to asleep,
          and ``sines_dtm`` gates the nine receive readies with ``core_rst_n``. Every ``dlN_rx_ready`` and
          ``lap_rx_ready`` was high for one cycle after a core reset began.
190f2ba   ``axi_slave`` gates the three AXI readies with ``fab_rst_n``, and ``axi_crossing`` holds its write
          pointer during the fab reset. The readies stayed high until the first fab_clk edge of the reset.
3c25047   ``crossbar`` brings a dead output back once the command class has room for 9 flits and the
          response class for 2. It asked 9 of both, so an output toward a peer with a smaller response
          buffer never came back.
dde504d   ``crossbar`` keeps one reservation per output and class, given in round-robin order among every
          waiting requester whether its credits suffice or not, and its room flags cover a pending charge
          of one or two flits. Short packets had starved a longer one for as long as they kept coming, and
          header-only packets left an output at half rate.
55f0231   ``probe_sync`` and ``cfg_regs`` keep the reset notice a four-phase handshake across resets: it
          rises only once the far side has withdrawn its acknowledge of the last notice, and falls only on
          an acknowledge of that rise. A second core reset that ended before that withdrawal had its notice
          cleared by the stale acknowledge, so a held request could be answered with an error and still
          performed.
========  ===========================================================================================
