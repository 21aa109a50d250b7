=========================
Sines-DTM design review
=========================

The plan of Sines-DTM was reviewed from the requirements and the plan alone, by working concrete cases through it.
Findings DR-1 to DR-17 came from that review, and cases RC-1 to RC-6 from a second round of cases on the same plan.
The plan and the specification now carry each fix, and a finding without a fix gives the reason. The testbench
run or flow run that covers each finding is named in the table, and its results are kept in the run records.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - All regions asleep, an AXI download fills the download queue, but its reader in the host region never
       wakes, so the bank never drains and ``axi_wready`` stays low.
     - serious
     - Host wake includes "download queue not empty", download wake includes "download retirements pending".
     - forwarding (download into a sleeping block)
   * - DR-2
     - A command toward a sleeping link region wakes it only after the grant, so the flit hangs, is lost or leaves
       late.
     - serious
     - Link regions wake on the route stage's ``route_req``, one cycle before allocation.
     - forwarding (sleeping destination, 5-cycle assertion)
   * - DR-3
     - The tag count was not tied to the download round trip, so the 9-cycle figure passed only with a fast die.
     - serious
     - The turnaround X = 40 is stated, ``OUTSTANDING`` is at least (19 + X) / 9, and the die model uses X.
     - workload (``download_packet_cycles``)
   * - DR-4
     - A 64-bit download address does not fit the header, so a download packet needs ten flits.
     - serious
     - Header layout fixed, download header holds address bits [45:6] of a 46-bit window.
     - workload (header checks in the die models)
   * - DR-5
     - A peer returns credits in one status frame after the link sleeps, nothing captures it, and the next packet
       waits forever.
     - serious
     - Status inputs captured on the ungated branch, a change wakes the region, occupancy counts unreported
       credits and pending repeats, frames repeat while awake.
     - link_errors
   * - DR-6
     - A flipped class pin passes the CRC, and a replay from mid-packet has no class.
     - serious
     - Class is a CRC-covered header field, packets are never interleaved on a link, no class pin.
     - link_errors (damaged headers, naks in mid-packet)
   * - DR-7
     - A download packet stalls half sent on an output for lack of credits, and a response toward the same die
       waits behind it.
     - serious
     - One queue per class at each input, grant only with credits for the whole packet, receive buffers of at
       least 9 flits per class.
     - credits
   * - DR-8
     - A reset of one side of a crossing reads stale FIFO words, or a short core reset is missed and a request is
       served twice.
     - serious
     - Each crossing reset as a unit with a held reset status handshake, ports not ready until both sides are out
       of reset, core takes only a request raised after the far side saw the reset, the far side sets a sticky
       error.
     - resets
   * - DR-9
     - A core reset alone leaves every link out of step with its peer, and old responses match reused tags.
     - serious
     - Link initialization after a reset on either side, no flits or tags until it completes, outstanding tags
       retire with an error.
     - init, ``make model``
   * - DR-10
     - The west column at 55 um holds its logic at 75% to 84% local density beside more than 1,100 macro pins.
     - serious
     - Column widths set from the trial netlist at about 60% local density, about 75 um for the west column.
     - the floorplan step, which sizes the west column from its logic at 60% local density, and the routed
       layouts R1 to R3 and R5, whose routes close with no violation (run records "Third routed layout" and
       "Fifth routed layout"; R4's did not, run record "Fourth layout attempt"). No density or congestion map of
       the trial placement was kept.
   * - DR-11
     - A download that is not a whole number of banks leaves its last part in a bank that never fills.
     - minor
     - DL_COMMIT sends a partial bank, and the outcomes of partial bursts and strobes are specified.
     - workload (committed partial bank)
   * - DR-12
     - One debug command during a drain makes a bank average 9.1 cycles per packet.
     - minor
     - Download queue has priority while a bank drains, debug commands wait at most one drain.
     - workload (probe traffic during downloads)
   * - DR-13
     - A flit from a sleeping source link leaves after 7 edges, beyond the stated bound.
     - minor
     - The 5-cycle bound is stated for awake ports, the sleeping case adds two cycles.
     - forwarding
   * - DR-14
     - The wake enable path has about 520 ps, not 700 ps, once OCV, clock-to-output, setup and uncertainty are
       counted.
     - minor
     - 520 ps stated, every wake flop within 250 um of its gate.
     - placed timing of the gate enable paths at SS (run record "Placement within the bar"); the floorplan
       check holds every wake flop within 250 um of its gate, and refuses a case with one beyond it
   * - DR-15
     - The locked cell ceiling of 100,000 passes a netlist of 150,000 cells.
     - minor
     - None. The ceiling is twice the estimate because synthesis settings alone move the count by half, and the
       planned 50,000 is held by ``OUTSTANDING``.
     - trial synthesis cell count (run record "Trial synthesis and sizing")
   * - DR-16
     - Nothing locked bounds clock insertion or skew.
     - minor
     - None. Sign-off's clock figures count registers only, so our clock script measures insertion, skew,
       trunk latency and gating, and fails on a miss.
     - clock script at ``make signoff``
   * - DR-17
     - A wake flop that resets asleep keeps the synchronous reset from the gated flops, and a plain registered
       ``rx_ready`` takes a flit into a region about to sleep.
     - minor
     - Wake flops reset to awake, ``rx_ready`` derived from the gate enable.
     - four-state simulation after reset, forwarding (sleeping-link capture)
   * - RC-1
     - A die that stops taking flits keeps a tagged packet at the head of port 0, so probe accesses to every other
       die time out.
     - serious
     - An output for which something waits DEAD_TIMEOUT cycles with no flit leaving it, or whose link is down, is
       dead. Packets toward it are discarded whole at every input in both classes, a packet cut in flight is
       padded with aborted flits, discarded host commands retire with an error, and the host port discards
       before taking a tag.
     - credits (dead die, probe read of another die), crossbar unit bench
   * - RC-2
     - A late response to a timed-out command completes a newer command that reused its tag.
     - serious
     - A timed-out slot stays quarantined until its late response arrives or the link re-initializes, and
       initialization confirms that the peer dropped all earlier traffic.
     - init
   * - RC-3
     - A link re-initializes in mid-packet, so an output stays held or the next packet is merged into the
       truncated one.
     - serious
     - CRC-covered abort mark, truncated packets padded to full length and discarded by their receiver, the rest
       of a packet toward a re-initialized link dropped and the output released.
     - init, ``make model``
   * - RC-4
     - After a fab reset alone the write pointer reaches the core before the reset status, so the core pops a
       stale word into a bank.
     - serious
     - Pointers kept out of the domain reset, pushes and pops stopped through the reset status handshake before
       both halves are cleared and released.
     - resets
   * - RC-5
     - A core reset alone drops accepted AXI bursts and a pending register request without any answer.
     - serious
     - The fab side tracks accepted bursts and answers them SLVERR after a core reset, and a pending register
       request is acknowledged with ``cfg_err``.
     - resets
   * - RC-6
     - With 9 flits of peer buffer the next download packet waits for the last flit's credit, halving the rate.
     - serious
     - Peers need at least 32 flits of command receive buffer, derived from the credit loop, and the die model
       has exactly that.
     - workload (``download_packet_cycles``)
