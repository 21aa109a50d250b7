First placement at 941 ps
=========================

The first layout of the full netlist ran through the floorplan, the power grid, the scan swap and stitch, and
global and detailed placement, with the clock at 941 ps from the start. Timing was read at the slow corner with
5% OCV, 28 ps of setup uncertainty and ideal clocks.

Result
------

The outline came out at 279.2 x 141.8 um for the die, set by the synthesized area at 53%. core_clk missed by
522 ps, with 3.7 us of total negative slack.

::

    -522.3 dl4_tx_ready -> u_link4.u_tx.tx_crc[0]
    -516.2 dl0_tx_ready -> u_link0.u_tx.tx_crc[12]
    -507.6 u_link7.u_rx.g_class[1].u_buffer.read_ptr[1] -> u_link3.u_rx.g_class[0].u_buffer.count[2]

Diagnosis
---------

- The adapter's ``tx_ready`` arrives 470 ps after the clock, and the link used it to choose the next flit ahead
  of the CRC-16 tree, so the whole transmit data path hung off a late input.
- The switch read each input's head through the buffer's nine-way select, and its route, credit compare,
  round-robin search and continuation logic ran into the pop of the source buffer in the same cycle.

Fix
---

- The link now computes the next flit, its sequence number and its CRC from registers only, and ``tx_ready``
  only chooses hold or load at the transmit registers. The CRC trees are balanced XOR trees.
- Each receive buffer keeps its oldest entry in a head register, credit room is kept as registered flags per
  packet size, and pops come from registered grant state.

The next placement read -77 ps (run record "Placements after the first RTL fixes").
