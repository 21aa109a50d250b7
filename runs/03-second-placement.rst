Placements after the first RTL fixes
====================================

Three placements followed the fixes described in the run record "First placement at 941 ps", on the RTL of the
same afternoon, with the same flow settings.

=====  ============  ==========  ===================================================================
Run    core_clk WNS  TNS         Worst path
=====  ============  ==========  ===================================================================
P2     -77.1 ps      -1.38 ns    ``dl7_rx_valid`` to the north wake flop
P3     -114.4 ps     -3.58 ns    ``u_switch.nxt_valid`` through ``route_req`` to the wake flops
P4     -43.6 ps      -2.95 ns    ``u_link3.u_tx.replaying`` through the grant into other ports' pops
=====  ============  ==========  ===================================================================

P4 let the repair use SLVT cells where slack needed them (5.3% of instances).

Diagnosis
---------

- ``route_req`` went from the switch in the middle of the die to the wake flops at the west edge through the
  switch's combinational request logic.
- The scoreboard's slot state reached the crossbar's grant through the tag-ready flags and the host port.
- In the link, the skid and replay selects fanned out over the 71-bit source select ahead of the CRC tree, and
  the receive CRC check fed the error counter in the same cycle.

Fix
---

- ``route_req`` is registered in the switch. A header at an input after edge 2 is seen in cycle (3,4), and the
  wake flop then enables the destination region in cycle (4,5), which is the cycle in which its link takes the
  flit, so forwarding into a sleeping region stays at 5 cycles.
- The tag-ready flags and the host port's view of dead and down dies are registered.
- A flit held in the link's skid register keeps its CRC from the cycle it was accepted, and the error flags are
  registered before their counters.
- Each gate's wake flop drives only its gate, and copies with the same input drive the handshakes and each
  link's ``rx_ready``.
