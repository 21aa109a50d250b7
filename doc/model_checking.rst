Model checking of the die link
==============================

The die link's replay, credit and init rules were checked in two small Murphi models before its RTL
was written. ``make -C models model`` runs them with Rumur, four threads each, and fails on any error
or on a run longer than five minutes. The message model checks the protocol between two link ends.
The retry model checks the transmit pipeline of ``link_tx`` cycle by cycle against a receiver at the
wire.

Message model
-------------

``models/link_messages.m`` has two link ends joined by one in-order channel per direction. Each
channel carries flits (sequence, class, packet, index, length, abort mark) and status frames
(I1, I2 or normal, with nak, cumulative ack and the two cumulative credit counts). End 0 sends
packets, and both ends run the init and send frames. The switch is a rule that pops the head of a
receive buffer at any time.

Faults are rules as well. Either end can be reset at any time, and the message at the head of a channel
can be lost or damaged. A damaged flit starts an error episode at the receiver, and a damaged frame is
dropped.

The checks are assertions in the rules and one invariant:

- A flit is accepted only from the init epoch that the receiver paired with when it went up (the
  epoch is a ghost field of every message).
- Each class's stream leaves the receive buffer in order, without a gap or a repeat, within an
  epoch.
- A push never finds its receive buffer full.
- An ack never lies outside the sender's window, and no credit count grants more than the peer's
  buffer.
- Once both ends are up and quiet, every packet sent in the current epoch has been delivered.

Sizes
~~~~~

=======================  =====  ============================================
Size                     Value  Stands for
=======================  =====  ============================================
``SEQ_MOD``              8      7-bit sequence
``WINDOW``               3      63 unacknowledged flits
``BUFFER_DEPTH``         2      ``RX_DEPTH`` flits per class
``COUNT_MOD``            4      8-bit cumulative credit counts
``PACKETS``              2      packets per epoch, 1 or 2 flits each
``CHANNEL_DEPTH``        2      messages in flight in each direction
=======================  =====  ============================================

The model runs in two configurations, because both together did not finish within five minutes
(more than 60 million states). Times are for four threads.

=======================  ======  ======  ===========  =========
Configuration            Resets  Faults  States       Time
=======================  ======  ======  ===========  =========
as written               1       0       21,860,562   135 s
``FAULTS`` (sed)         0       2       39,443,801   240 s
=======================  ======  ======  ===========  =========

What it leaves out
~~~~~~~~~~~~~~~~~~

- Progress. Rumur's liveness proof did not finish within five minutes even with one packet per
  epoch, so the message model proves safety only. Progress is checked by the retry model's
  liveness property and by the unit testbench, which fails when no flit is delivered for 4000
  cycles and when a drain does not settle.
- Data from end 1 to end 0. The two directions share only the frames and the init, and end 1 still
  sends and takes every kind of frame.
- Clock gating. Frames that arrive while a link sleeps are held and taken on wake in the RTL, which
  the model treats as a longer channel.
- Timers. The status repeat is a rule enabled while this end has nothing in flight, and the replay
  timer a rule enabled while no frame is in flight toward it, because both intervals are longer
  than a round trip.
- The flit and frame channels of one direction are one queue. This matches adapters that give flits
  and status the same latency, and the RTL drains flits during the init (see below), so no flit
  can wait behind a frame.

Retry model
-----------

``models/link_retry.m`` copies the registers of ``link_tx``: the sequence and oldest unacknowledged
sequence, the skid register, the transmit register, the replay pointer, the read stage of the retry
buffer, the two-word replay buffer behind it and the abort marks. One rule is one clock edge, and its
choices are the switch's valid and abort mark, the adapter's ready, the replay timer, a damaged flit, a
lost status frame and whether the receiver sends a frame. The retry buffer reads the old word when it is
written in the same cycle. The receiver at the wire keeps the expected sequence and the episode, and its
frames reach the sender after two cycles.

It checks that every flit reaches the wire's receiver once and in order with its abort mark, that
the window never exceeds the retry buffer, that no ack runs ahead of the receiver, and, as a
liveness property, that every flit can still be delivered and acknowledged from every state.

===========  ======  ======  ==========  ======  ===========  =========
``SEQ_MOD``  SLOTS   WINDOW  Flits       Faults  States       Time
===========  ======  ======  ==========  ======  ===========  =========
8            4       3       6           2       652,240      131 s
===========  ======  ======  ==========  ======  ===========  =========

The figures are those of the model with the replay buffer, on two threads. A read is issued from the
replay buffer's occupancy and never from the adapter's ready. A copy of the model in which the word at
the retry buffer's output stays valid after it has entered the replay buffer fails the liveness
property, since that word is then sent twice.

With ``WINDOW`` set to 5 the model reports a lost flit within half a minute, because the sequence
space no longer tells a replay from new data.

The transmit side was later reworked for timing. The window-full flag became a register computed ahead for
each ack and accept. The skid register's data now loads on every accepted flit together with the CRC worked out
at that time, and the transmit data, sequence and CRC registers load on every advance, so the pins may change
while ``tx_valid`` is low. The valid-level behaviour is unchanged. The model keeps these three at the valid
level, so the unit testbench is the only check of their register forms.

Findings
--------

Stale frames after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

End 1 sent I2 and was reset. End 0 took the old I2 and went up. End 1 then took an I1 and a normal
frame that end 0 had sent before the reset, and went up without ever sending an I1 that end 0
received. End 0 never learnt of the reset, and end 1 accepted flits paired with an epoch that had
ended. In the RTL without a fix, the same start made the two ends re-initialize each other without
end.

As a fix, a link ignores received frames for ``QUIET_CYCLES`` = 64 cycles after a reset while it
sends I1. Every frame that the peer sent before it saw the reset has arrived by then, so the status
round trip, adapters included, must stay below 64 cycles. The peer die's link must follow the same
rule. A re-init that starts from a received I1 needs no quiet time, because the peer's frames after
that I1 are all newer.

Credits after a re-init
~~~~~~~~~~~~~~~~~~~~~~~

A receive buffer can still hold flits of the previous epoch when the link re-initializes, because
the switch drains it at its own pace, and a packet cut short by the init is completed with abort
flits. If the first count after the init is the buffer depth, the peer fills the buffer beyond its
size. With ``CREDIT_FIX`` set to false the model reports credits beyond the peer's buffer after
4.5 million states.

As a fix, the count after an init is the depth less the flits still held, padding included, and it
grows by one as each of them leaves.

Decisions
~~~~~~~~~

- While not up, ``rx_ready`` stays high and every flit is dropped. A flit that the adapter held
  during the init would otherwise be taken after it, and with sequence 0 it would be accepted into
  the new epoch.
- A nak is sent once per error episode. Repeats of the frame carry nak 0, so a round trip longer
  than the repeat interval does not restart the replay again and again. A lost nak is covered by
  the replay timer.
- An I1 in INIT2 and a normal frame in INIT1 are ignored, as they are older than the peer's current
  state. An I2 while up is ignored.
- An ack that does not lie within the window is ignored in the RTL. The model shows that it cannot
  occur between two correct ends.
- An ack that arrives during a replay does not move the replay pointer. The flits that are replayed
  anyway are dropped at the receiver as duplicates without a nak.

Directed tests
--------------

Each finding has a case in ``tests/cases``, run by the link's unit testbench with ``+case=NAME``.

=====================  ==========================================================================
Case                   Reproduces
=====================  ==========================================================================
``stale_init``         stale frames after a reset, with the reset's first I1 lost
``credit_reinit``      credits after a re-init with both receive buffers full
``reinit_mid_packet``  a re-init after four flits of a 9-flit packet, which the receiver pads
=====================  ==========================================================================

With the quiet time cut to 2 cycles, ``stale_init`` fails because the link never settles. Without
the credit fix, ``credit_reinit`` fails on flits that the full buffers refuse. Without the
padding, ``reinit_mid_packet`` fails on the broken framing of the next packet.
