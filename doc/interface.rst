=====================
Sines-DTM interface
=====================

Sines-DTM is the debug transport of the I/O die. It takes accesses from a debug probe, a firmware download over
AXI4 and a register port, sends them as packets to the local access port (die 0) or over eight die links (dies 1
to 8), and forwards packets between dies. This document states what is seen at the block's ports and registers.
Behaviour that it leaves unstated is not guaranteed, and where it says the order is free, a testbench must accept
every order.

.. contents::
   :local:
   :depth: 1


Ports
=====

Every input is registered right at the boundary and every output comes from a register, except the clocks,
the resets and the scan pins. The ready outputs also pass one gate from the reset pin of their domain (see Clocks
and resets). The transmit ready inputs (``dlN_tx_ready`` and ``lap_tx_ready``) drive only the enable of the
transmit register at the pins. Inputs are sampled and outputs change on the rising edge of the interface clock.

.. table:: Interfaces

   ==================  ======================  ===========  ==========================================
   Interface           Pins                    Clock        Edge
   ==================  ======================  ===========  ==========================================
   Die links 0 to 7    ``dl0_`` to ``dl7_``    core_clk     rising
   Local access port   ``lap_``                core_clk     rising
   AXI4 slave          ``axi_``                fab_clk      rising
   Register port       ``cfg_``                cfg_clk      rising
   Probe               ``probe_``              probe_clk    rising (SWD host samples on the falling edge)
   Scan                ``scan_``               per chain    rising, shift mode only
   ==================  ======================  ===========  ==========================================

Clocks and resets
-----------------

The four clocks are asynchronous to each other. Each reset is active low, asserted asynchronously and released
through a two-stage synchronizer in its domain, so the domain leaves reset on the second or third rising edge of
its clock after the pin rises. A reset pin must be held low for at least one period of its clock, and that
clock must run while the reset is released. The other clocks may be stopped meanwhile.

The ready outputs fall with the reset pin of their domain (``dlN_rx_ready`` and ``lap_rx_ready`` with
``core_rst_n``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` with ``fab_rst_n``) and stay low at least until
the domain is out of reset. Every other output takes its reset value by the second rising edge of its clock after
its reset pin falls, except ``lap_tx_data``, which is not reset and counts only with ``lap_tx_valid``. In a core
reset ``axi_awready`` and ``axi_arready`` fall once the fab_clk side has seen it, at most one core_clk and three
fab_clk cycles after ``core_rst_n`` falls, and a burst taken before then is treated like one already accepted.

.. table:: Clock and reset pins

   ===============  =====  =========  ==============================================
   Pin              Dir    Period     Domain
   ===============  =====  =========  ==============================================
   ``core_clk``     in     941 ps     links, switch, access ports, download, tags
   ``fab_clk``      in     1.25 ns    AXI4 slave
   ``cfg_clk``      in     4 ns       register port handshake
   ``probe_clk``    in     20 ns min  debug port (SWCLK or TCK)
   ``core_rst_n``   in                core_clk domain and the local access port
   ``fab_rst_n``    in                fab_clk domain
   ``cfg_rst_n``    in                cfg_clk domain
   ``probe_rst_n``  in                probe_clk domain
   ===============  =====  =========  ==============================================

Scan
----

.. table:: Scan pins

   ===================  =====  =====  ==========================================================
   Pin                  Dir    Width  Use
   ===================  =====  =====  ==========================================================
   ``scan_en``          in     1      selects the scan inputs and opens every clock gate
   ``scan_mode``        in     1      holds every reset synchronizer released
   ``scan_in``          in     19     chain inputs
   ``scan_out``         out    19     chain outputs
   ===================  =====  =====  ==========================================================

Chains 0 to 15 run on core_clk, chain 16 on fab_clk, chain 17 on cfg_clk and chain 18 on probe_clk. In functional
mode ``scan_en`` and ``scan_mode`` must be held low. The shift mode is given in the Sines-DTM integration notes,
sections Clocks and Scan.


Flits and packets
=================

A flit is 64 bits. A packet is a header flit followed by the number of flits given in its ``len`` field, and
packets are never interleaved on a link, on the local access port or at a switch output.

.. table:: Header flit

   ========  ========  ==================================================================================
   Bits      Field     Meaning
   ========  ========  ==================================================================================
   63:60     type      1 AP read command, 2 AP write command, 3 download write, 8 read response,
                       9 write response
   59        class     0 command, 1 response
   58:55     dest      destination die
   54:51     src       source die
   50:46     tag       slot in the destination's tag ring for host commands, copied into the response
   45:42     len       flits after the header
   41:39     size      AP commands only, CSW.Size (0 byte, 1 halfword, 2 word)
   38:32     prot      AP commands only, CSW.Prot (bit 38 carries CSW bit 30, set for non-secure)
   41:40     status    responses only, 0 OK, 1 SLVERR, 2 TIMEOUT, 3 LINK_DOWN
   39:0      line      download write only, target byte address bits [45:6]
   7:0       strb      AP write only, byte strobes of the data flit
   ========  ========  ==================================================================================

Bits that a packet type does not use are zero. Die numbers are 0 for the I/O die (local access port), 1 to 8 for
the dies on links 0 to 7, and 15 for the block's host port. Commands from the host port carry ``src`` = 15.

.. table:: Packets

   ==============  ====  =====  ===  ===================================================================
   Packet          type  class  len  Flits after the header
   ==============  ====  =====  ===  ===================================================================
   AP read         1     0      1    64-bit byte address
   AP write        2     0      2    64-bit byte address, data word
   Download write  3     0      8    line bytes 0 to 63, flit k holds bytes 8k to 8k+7, little endian
   Read response   8     1      1    data word
   Write response  9     1      0    none
   ==============  ====  =====  ===  ===================================================================

A data word holds the addressed bytes in their lanes of the 64-bit word (byte at address A in bits
``8*(A mod 8) + 7 : 8*(A mod 8)``). In an AP write, ``strb`` marks the bytes to be written, and the bytes that it
does not mark are zero.

Routing
-------

The switch routes every packet by ``dest``. Port 0 is the host port, port 1 the local access port and ports 2 to 9
are links 0 to 7. A packet is forwarded whole or discarded whole.

.. table:: Routing

   =============  ==================================================
   dest           Output
   =============  ==================================================
   0              local access port
   1 to 8         link ``dest - 1``, including the link it came in on
   9 to 14        discarded and counted in ERR_COUNT
   15             host port (responses only)
   =============  ==================================================

A command with ``dest`` = 15 is discarded and counted as well. Packets between two dies pass unchanged, with
their own ``src`` and ``tag``.

Aborted packets
---------------

A packet that is cut short (its source link re-initialized in mid-packet) is still delivered at its full length.
The block pads the missing flits with zero data and marks at least the last one as aborted. On a die link an
aborted flit is sent with an inverted CRC (see below), and on the local access port ``lap_tx_abort`` is high with
it. A receiver must discard a packet that contains any aborted flit.


Die links
=========

Each die link has a flit channel in each direction and a status channel in each direction. The pins below repeat
for N = 0 to 7, in this order, which is the link adapter's order. Links 0 to 3 are on the north edge and links 4 to
7 on the south edge, west to east.

.. table:: Pins of die link N

   =====  ==========================  =====  =====  ==============================================
   Order  Pin                         Dir    Width  Use
   =====  ==========================  =====  =====  ==============================================
   1      ``dlN_tx_valid``            out    1      transmit flit valid
   2      ``dlN_tx_ready``            in     1      adapter takes the transmit flit
   3      ``dlN_tx_data``             out    64     transmit flit
   4      ``dlN_tx_seq``              out    7      sequence number
   5      ``dlN_tx_crc``              out    16     CRC-16 of sequence and data
   6      ``dlN_rx_valid``            in     1      receive flit valid
   7      ``dlN_rx_ready``            out    1      block takes the receive flit
   8      ``dlN_rx_data``             in     64     receive flit
   9      ``dlN_rx_seq``              in     7      sequence number
   10     ``dlN_rx_crc``              in     16     CRC-16 of sequence and data
   11     ``dlN_so_valid``            out    1      status frame out
   12     ``dlN_so_init``             out    1
   13     ``dlN_so_nak``              out    1
   14     ``dlN_so_ack_seq``          out    7
   15     ``dlN_so_cmd_credits``      out    8
   16     ``dlN_so_rsp_credits``      out    8
   17     ``dlN_so_crc``              out    8      CRC-8 of the frame
   18     ``dlN_si_valid``            in     1      status frame in
   19     ``dlN_si_init``             in     1
   20     ``dlN_si_nak``              in     1
   21     ``dlN_si_ack_seq``          in     7
   22     ``dlN_si_cmd_credits``      in     8
   23     ``dlN_si_rsp_credits``      in     8
   24     ``dlN_si_crc``              in     8      CRC-8 of the frame
   =====  ==========================  =====  =====  ==============================================

Flit channel
------------

A flit moves at a rising edge where valid and ready are both high at the pins. Once valid is high, the sender
keeps valid, data, sequence number and CRC unchanged until the flit moves, and the block does the same on the
transmit pins. The block's ``rx_ready`` is a registered output and does not depend on ``rx_valid``. It is low
while the link's region sleeps or is about to. Since ``tx_ready`` drives the transmit register's enable
directly, the block sends one flit per cycle while it is high.

Sequence numbers and CRC
------------------------

Every newly sent flit takes the next 7-bit sequence number (mod 128), starting from 0 after initialization. The
CRC-16 uses the polynomial 0x1021 with initial value 0xFFFF, no reflection and no final inversion, over the 71
bits ``{seq, data}`` taken from the most significant bit. An aborted flit is sent with the bitwise inverse of its
CRC.

.. table:: CRC-16 check values

   =====  ======================  ======  =======
   seq    data                    CRC     aborted
   =====  ======================  ======  =======
   0x00   0x0000_0000_0000_0000   0x0C39  0xF3C6
   0x01   0x0123_4567_89AB_CDEF   0x4E4F  0xB1B0
   0x7F   0xFFFF_FFFF_FFFF_FFFF   0x9957  0x66A8
   =====  ======================  ======  =======

Acknowledge, nak and replay
---------------------------

The receiver accepts a flit only when its sequence number is the expected one and its CRC is good or inverted. An
inverted CRC marks the flit as aborted, and the flit is accepted and acknowledged like any other. Every other flit
is dropped.

- The first drop of an error episode sends a nak, which is a status frame with ``nak`` = 1 and ``ack_seq`` set to
  the expected sequence number. Later drops in the same episode send no nak. The episode ends when the expected
  flit arrives.
- A flit with a good CRC and an unexpected sequence number (a duplicate after a replay) is dropped without a nak.
- ``ack_seq`` is cumulative. It is the next expected sequence number, so every flit before it is acknowledged.
- The sender writes every new flit into its retry buffer and keeps at most 63 flits unacknowledged. On a nak it
  resends every flit from ``ack_seq`` on, in order, with the original sequence number and data (aborted flits
  again as aborted). New flits follow after the replayed ones.
- When flits are unacknowledged and ``ack_seq`` has not moved for 256 cycles since it last moved, since the last
  replay ended or since the first of them was sent, the sender replays from the oldest unacknowledged flit. The
  timer runs while ``tx_ready`` is low as well, so a stall of 256 cycles with flits unacknowledged ends in a
  replay, which ERR_COUNT counts.
- Replayed flits take no credit.

Status frames
-------------

A status frame is one cycle with ``valid`` high. There is no ready, and the status inputs are captured even
while the link's region sleeps. The CRC-8 uses the polynomial 0x07 with initial value 0x00 over the 25 bits
``{init, nak, ack_seq, cmd_credits, rsp_credits}`` taken from the most significant bit. A frame with a bad CRC is
dropped.

.. table:: CRC-8 check values

   ====  ===  =======  ===========  ===========  =====
   init  nak  ack_seq  cmd_credits  rsp_credits  CRC
   ====  ===  =======  ===========  ===========  =====
   1     0    0        0            0            0x16
   1     1    0        0            0            0x1D
   0     0    0        16           16           0x27
   0     1    5        20           18           0xB6
   ====  ===  =======  ===========  ===========  =====

A link sends a frame when any count has changed since its last frame or a nak is due. Otherwise it repeats its
last frame every 16 cycles while its region is awake. It keeps its region awake until its current counts have been
sent twice since they last changed, so a damaged last frame is repaired before the link sleeps. A link also sends
its counts again once two good frames that repeat the peer's last good frame have arrived since its own last frame.
A peer that waits awake for counts that reached it damaged thus gets them after its second repeat, while a
settling peer repeats its counts only once and idle links stay quiet. A link that waits for credits or for
acknowledgements keeps its region awake, so it repeats its frame every 16 cycles.

Credits
-------

Each class has separate credits. Counts are cumulative and taken mod 256.

- The receiver advertises its limit, which starts at its receive buffer depth after initialization and grows by
  one each time a flit of that class leaves its receive buffer. The block's receive buffers hold 9 flits per
  class, so its first normal frame advertises 9 and 9.
- The sender counts the flits of each class that it has sent since initialization, replays excluded. A packet of
  L + 1 flits may start only when ``(limit - sent) mod 256`` is at least L + 1, so a packet never waits half sent
  for credits.
- The block's limit toward the peer is the credit count of the last good status frame.

The peer's command receive buffer must hold at least 32 flits, so that download packets can leave every 9 cycles.
This figure is derived from the credit loop in the Sines-DTM specification, section Peer receive buffer. The
peer's response receive buffer must hold at least 2 flits, one longest response.

Initialization
--------------

A link has three states, INIT1, INIT2 and UP, and moves flits only in UP. In INIT1 and INIT2 the sequence number,
``ack_seq`` and both credit counts are zero, the retry buffer is empty, ``tx_valid`` is low, ``rx_ready`` is high
and every flit received is dropped, and no tag is given for the die.

.. table:: Status frames during initialization

   =========  ====  ===  =======================================
   Frame      init  nak  Counts
   =========  ====  ===  =======================================
   I1         1     0    zero
   I2         1     1    zero
   normal     0     0/1  current ``ack_seq`` and credit limits
   =========  ====  ===  =======================================

- After a core reset, and on a good I1 received in UP, the link enters INIT1. INIT1 sends I1 every 16 cycles and
  moves to INIT2 on a good I1 or I2.
- INIT2 sends I2 every 16 cycles and moves to UP on a good I2 or normal frame.
- In UP an I2 is ignored. In INIT1 a normal frame is ignored.
- Each state change sends the new state's frame without waiting for the interval.

When a link leaves UP, three things happen:

- A packet that the block was sending on the link is cut off there. Its remainder is dropped, and since the part
  already sent has no last flit, the peer discards it during initialization. A flit on the transmit pins is
  withdrawn: ``tx_valid`` falls whether or not the flit has moved.
- A packet that the block was receiving from the link and has partly forwarded is completed with aborted padding
  flits.
- Every host command outstanding at that die ends with LINK_DOWN (see Tags and responses).

A die is reachable while its link is UP (STATUS register).


Local access port
=================

The local access port connects the access port of the I/O die as die 0, on core_clk. It has no sequence number or
CRC. A flit moves at a rising edge where valid and ready are both high at the pins, and the sender holds it until
then. The class of a packet comes from its header. Once a packet's header is taken, ``lap_rx_ready`` stays high
while the buffer of its class has room, so a packet that the block's credits cover is taken in consecutive cycles
(a 9-flit packet into an empty buffer in 9 cycles).

.. table:: Local access port pins

   ===========================  =====  =====  ========================================================
   Pin                          Dir    Width  Use
   ===========================  =====  =====  ========================================================
   ``lap_tx_valid``             out    1      flit to the local access port valid
   ``lap_tx_ready``             in     1      local access port takes the flit
   ``lap_tx_data``              out    64     flit
   ``lap_tx_last``              out    1      last flit of its packet
   ``lap_tx_abort``             out    1      flit belongs to an aborted packet, discard the packet
   ``lap_rx_valid``             in     1      flit from the local access port valid
   ``lap_rx_ready``             out    1      block takes the flit
   ``lap_rx_data``              in     64     flit
   ``lap_rx_last``              in     1      last flit of its packet
   ``lap_cmd_credits``          in     8      cumulative command limit of the local access port
   ``lap_rsp_credits``          in     8      cumulative response limit of the local access port
   ``lap_out_cmd_credits``      out    8      cumulative command limit of the block
   ``lap_out_rsp_credits``      out    8      cumulative response limit of the block
   ===========================  =====  =====  ========================================================

Credits follow the die link rules, counted from the core reset, which resets the local access port as well. Its
limits start at its buffer depth. The block's limits start at 9 per class and grow by one as each flit
leaves its receive buffer. Framing follows the header's ``len``. A packet whose ``lap_rx_last`` disagrees with
``len`` is treated as aborted and discarded by its receiver. The local access port is reachable whenever the core
is out of reset.


AXI4 slave
==========

The AXI4 slave on fab_clk takes firmware downloads and answers status reads.

.. table:: AXI4 pins

   ===================  =====  =====  ====================================================
   Pin                  Dir    Width  Use
   ===================  =====  =====  ====================================================
   ``axi_awid``         in     4      returned on ``axi_bid``
   ``axi_awaddr``       in     64     see the address map
   ``axi_awlen``        in     8      beats minus one
   ``axi_awsize``       in     3      must be 3 for download data
   ``axi_awburst``      in     2      must be INCR (1) for download data
   ``axi_awlock``       in     1      ignored, no exclusive access
   ``axi_awcache``      in     4      ignored
   ``axi_awprot``       in     3      ignored
   ``axi_awvalid``      in     1
   ``axi_awready``      out    1
   ``axi_wdata``        in     64
   ``axi_wstrb``        in     8      must be all ones for download data
   ``axi_wlast``        in     1
   ``axi_wvalid``       in     1
   ``axi_wready``       out    1
   ``axi_bid``          out    4
   ``axi_bresp``        out    2      OKAY (0) or SLVERR (2)
   ``axi_bvalid``       out    1
   ``axi_bready``       in     1
   ``axi_arid``         in     4      returned on ``axi_rid``
   ``axi_araddr``       in     64     see the address map
   ``axi_arlen``        in     8      beats minus one
   ``axi_arsize``       in     3      ignored
   ``axi_arburst``      in     2      ignored
   ``axi_arlock``       in     1      ignored
   ``axi_arcache``      in     4      ignored
   ``axi_arprot``       in     3      ignored
   ``axi_arvalid``      in     1
   ``axi_arready``      out    1
   ``axi_rid``          out    4
   ``axi_rdata``        out    64
   ``axi_rresp``        out    2      OKAY (0) or SLVERR (2)
   ``axi_rlast``        out    1
   ``axi_rvalid``       out    1
   ``axi_rready``       in     1
   ===================  =====  =====  ====================================================

Address map
-----------

.. table:: AXI4 address map

   ==================  =========================  ======  ===================================================
   ``addr[63:56]``     Offset                     Access  Use
   ==================  =========================  ======  ===================================================
   0x00                die in [49:46], byte       write   download data for die 0 to 8 at target byte
                       address in [45:0]                  address [45:0]
   0x01                0x0                        write   DL_COMMIT, sends the partly filled bank
   0x01                0x0                        read    DL_STATUS
   0x01                0x8                        read    DL_ID, reads 0x5344_544D_0001_0000
   ==================  =========================  ======  ===================================================

The offset is ``addr[55:0]``. A download burst must have address bits [55:50] and [2:0] zero and a die of at
most 8. Otherwise none of its beats is stored and it is answered SLVERR. Every other read is answered SLVERR
with data 0. Every other write is answered SLVERR, and its beats are taken and dropped.

.. table:: DL_STATUS (64 bits, read only)

   ======  ================================================================
   Bits    Field
   ======  ================================================================
   7:0     download lines that retired with an error status, from the die or from the block (saturating)
   15:8    beats of download bursts that were not stored, every beat of a burst with a bad address
           included (saturating)
   16      bank 0 full or draining
   17      bank 1 full or draining
   31:24   lines begun in the bank being filled
   32      a core reset met this read after it was accepted, and the other bits read 0
   others  zero
   ======  ================================================================

A read burst returns ``arlen + 1`` beats. Every beat carries the register addressed by ``araddr`` (the address is
not advanced) and the same response. ``axi_rid`` equals ``axi_arid`` and ``axi_rlast`` marks the final beat. Reads
never wait for writes. DL_STATUS is a snapshot that the core side takes after the read is accepted, so its beats
follow after the crossing delay. A DL_STATUS read waits while the core is in reset.

Download
--------

The download path collects beats in two banks of 32 lines (2 KB) each and sends every line as one download write
packet to its die. A bank holds consecutive lines of one die from its first line on.

- A beat is stored when the burst has size 3 and type INCR, all eight strobes are set, and the beat continues the
  bank being filled, meaning its die is the bank's die and its address is the word after the last stored one. The
  first beat of an empty bank sets the bank's die, first line and first word, and may start at any word of its
  line.
- A beat that breaks the sequence (another die, or any address other than the next word) first closes the bank as
  if committed and then starts the other bank.
- A beat with partial strobes, another size or another burst type is not stored, is counted in DL_STATUS [15:8],
  and makes its burst answer SLVERR.
- A bank is full when word 7 of its 32nd line is written, counting lines from its first line. It is then sent at
  once, and filling goes on in the other bank. While both banks are full or draining, ``axi_wready`` falls once the
  write data FIFO (8 beats) is full.
- A DL_COMMIT write closes the bank being filled and sends the lines begun so far. Words of the first line before
  the first beat, and of the last line after the last beat, are sent as zero. A commit with an empty filling bank
  has no effect. A commit passes the write data FIFO in order with the beats, so it applies to every beat accepted
  before it. A write burst that starts at DL_COMMIT commits once, whatever its length.
- Lines are sent in address order, one packet every 9 cycles while the download command queue has space. The
  header carries type 3, class 0, the bank's die, ``src`` = 15, ``len`` = 8 and ``line`` = first line + index.
- Packets that the die answers with an error status are counted in DL_STATUS [7:0]. The burst's write response
  does not wait for the die.

Write responses return in the order of the bursts, with ``axi_bid`` equal to ``axi_awid``. A burst is answered
once all its beats are in a bank, OKAY when every beat was stored and SLVERR otherwise. A DL_COMMIT write is
answered OKAY once the commit has reached the core side.


Register port
=============

The register port on cfg_clk uses a four-phase request and acknowledge. The registers themselves are held in the
core_clk domain.

.. table:: Register port pins

   =================  =====  =====  ================================================
   Pin                Dir    Width  Use
   =================  =====  =====  ================================================
   ``cfg_req``        in     1      request
   ``cfg_write``      in     1      1 write, 0 read
   ``cfg_addr``       in     8      byte address, registers at multiples of 4
   ``cfg_wdata``      in     32     write data
   ``cfg_ack``        out    1      acknowledge
   ``cfg_rdata``      out    32     read data, valid while ``cfg_ack`` is high
   ``cfg_err``        out    1      error, valid while ``cfg_ack`` is high
   =================  =====  =====  ================================================

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and keeps them stable
until ``cfg_ack`` rises. The block performs the access in the core domain and raises ``cfg_ack`` with
``cfg_rdata`` and ``cfg_err``. The requester then drops ``cfg_req``, and the block drops ``cfg_ack``. The next
request may start once ``cfg_ack`` is low. A write returns ``cfg_rdata`` = 0.

.. table:: Register map

   ======  ============  ======  ===========  ==================================================================
   Offset  Name          Access  Reset        Fields
   ======  ============  ======  ===========  ==================================================================
   0x00    ID            RO      0x5344_0100
   0x04    CTRL          RW      0x0000_0002  [0] sdevice_en, secure debug enable (CSW.SDeviceEn),
                                              [1] dbg_en, value loaded into CSW.DbgSwEnable
   0x08    STATUS        RO                   [8:0] die reachable (die 0 local access port, 1 to 8 link UP),
                                              [16] probe side in reset, [17] fab side in reset
   0x0C    RSP_TIMEOUT   RW      4096         [15:0] response timeout in core cycles
   0x10    DEAD_TIMEOUT  RW      8192         [15:0] cycles an output may make no progress before its packets
                                              are discarded
   0x14    OUTSTANDING   RO      8            tag slots per die (build parameter, 8 to 24)
   0x18    ERR_COUNT     WC                   [7:0] link CRC errors, [15:8] link replays, [23:16] packets
                                              discarded (below), [31:24] commands retired with TIMEOUT (below)
   ======  ============  ======  ===========  ==================================================================

- Unused bits read 0 and ignore writes. Writes to read-only registers are ignored without an error.
- ERR_COUNT sums all links, and each field saturates at 255. It is read-only, except that any write clears all
  four fields (WC). Reads do not clear it, and an event in the cycle of the clearing write is not counted.
- ERR_COUNT [23:16] counts packets discarded at the switch inputs, and responses to the host port that complete
  no command (aborted, or without an outstanding tag). A response to the host that a re-initialization cut and
  padded is aborted, so it is counted. Other packets that a re-initialization cut and padded are not counted.
- ERR_COUNT [31:24] counts commands retired with TIMEOUT by the response timeout, by the die's status, by a
  discard at the switch toward a dead output (counted in [23:16] as well) and by the host port for want of a tag.
  A host command that the host port discards toward a dead die is counted in neither field.
- An RSP_TIMEOUT or DEAD_TIMEOUT of 0 gives no time. It does not disable the timeout.
- Any other offset, including one that is not a multiple of 4, reads 0 and ignores writes, with ``cfg_err`` = 1.
- A new RSP_TIMEOUT or DEAD_TIMEOUT applies from the next core cycle to counts already running.


Probe
=====

The probe port is a serial-wire (SWD) and JTAG debug port on probe_clk, which is SWCLK or TCK.

.. table:: Probe pins

   ======================  =====  =====  ==========================================================
   Pin                     Dir    Width  Use
   ======================  =====  =====  ==========================================================
   ``probe_swd_sel``       in     1      1 SWD, 0 JTAG, static while the probe is out of reset
   ``probe_swdio_tms``     in     1      SWDIO input in SWD, TMS in JTAG
   ``probe_swdio_out``     out    1      SWDIO output
   ``probe_swdio_oe``      out    1      block drives SWDIO
   ``probe_tdi``           in     1      TDI
   ``probe_tdo``           out    1      TDO
   ``probe_tdo_oe``        out    1      TDO valid (Shift-IR or Shift-DR)
   ``probe_sticky_err``    out    1      CTRL/STAT.STICKYERR
   ======================  =====  =====  ==========================================================

Inputs are sampled on the rising edge. Outputs change after the rising edge and hold for a full period.

- In SWD the host samples SWDIO on the falling edge, as usual.
- In JTAG, TDO presents each bit from the rising edge that enters or stays in a Shift state, half a period
  earlier than IEEE 1149.1 asks. A probe that samples TDO just before the next rising edge sees the standard bit
  sequence.

DP registers
------------

.. table:: DP registers

   ======  ===========  ===========  =====================================================================
   A[3:2]  Read         Write        Fields
   ======  ===========  ===========  =====================================================================
   0x0     DPIDR        ABORT        DPIDR reads 0x5D70_0477. ABORT [2] STKERRCLR, [3] WDERRCLR and
                                     [4] ORUNERRCLR clear STICKYERR, WDATAERR and STICKYORUN.
   0x4     CTRL/STAT    CTRL/STAT    [0] ORUNDETECT (RW), [1] STICKYORUN, [5] STICKYERR, [7] WDATAERR,
                                     [28] CDBGPWRUPREQ (RW), [29] CDBGPWRUPACK, [30] CSYSPWRUPREQ (RW),
                                     [31] CSYSPWRUPACK, other bits 0
   0x8     SELECT       SELECT       [31:24] APSEL, [7:4] APBANKSEL, other bits 0
   0xC     RDBUFF       ignored      last AP read result, without a new access
   ======  ===========  ===========  =====================================================================

- Each power-up acknowledge follows its request, since the block has no power domains.
- With ORUNDETECT set, an access answered WAIT sets STICKYORUN.
- STICKYERR is set by an AP access that ends with an error. WDATAERR is set by an SWD write with a data parity
  error, which is not performed.
- While STICKYERR, STICKYORUN or WDATAERR is set, AP accesses are not performed. Sections SWD and JTAG give the
  answer to each access.
- ABORT [0] (DAPABORT) is not implemented. A pending AP access always completes. Its command can first wait
  behind one download drain and then at most RSP_TIMEOUT cycles for a tag, and once it has a tag the response
  timeout bounds it from the cycle in which it becomes its die's oldest (see Tags and responses).
- The probe reset clears SELECT and every CTRL/STAT bit.

SWD
---

Every transfer starts with the 8-bit request, sent least significant first: start (1), APnDP, RnW, A[2], A[3],
parity (even over the four bits before it), stop (0) and park (1). One turnaround cycle follows, then the 3-bit
ACK, least significant bit first.

.. table:: SWD ACK

   =====  =========  ===============
   ACK    Value      Bits on the wire
   =====  =========  ===============
   OK     0b001      1, 0, 0
   WAIT   0b010      0, 1, 0
   FAULT  0b100      0, 0, 1
   =====  =========  ===============

- After OK, a read returns 32 data bits and their parity, then a turnaround. A write has a turnaround after the
  ACK, then the host sends 32 data bits and their parity.
- After WAIT or FAULT there is no data phase.
- While an AP access is pending, every access except DPIDR and CTRL/STAT reads and ABORT writes is answered WAIT
  and not performed. While a sticky flag is set, the same accesses are answered FAULT.
- A request with a parity, start, stop or park error is not answered. The block does not drive SWDIO, and the host
  must send a line reset.
- A line reset (at least 50 cycles with SWDIO high) returns the port to idle. A DPIDR read is not required after
  it.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0b0001 and Test-Logic-Reset
selects IDCODE. Any instruction not listed selects BYPASS.

.. table:: JTAG instructions

   ======  =======  ===========================================================
   IR      Name     Data register
   ======  =======  ===========================================================
   0xA     DPACC    35 bits, DP access
   0xB     APACC    35 bits, AP access
   0xE     IDCODE   32 bits, captures 0x5D70_0477
   0xF     BYPASS   1 bit, captures 0
   ======  =======  ===========================================================

- The DPACC and APACC register is ``{data[31:0], A[3:2], RnW}``, shifted in least significant bit first.
  Update-DR starts the access.
- Capture-DR loads the 3-bit ACK into bits [2:0] and the read data of the previous access into bits [34:3]. The
  ACK is 0b010 for OK or FAULT and 0b001 for WAIT. While an AP access is pending every DPACC and APACC scan
  captures WAIT, and the access shifted in by that scan is not performed.
- There is no ABORT instruction. A DPACC write to address 0x0 writes ABORT.
- Errors are seen in CTRL/STAT. While a sticky flag is set, APACC accesses are not performed.

AP access
---------

An AP access selects the AP with SELECT.APSEL (0 to 8, AP N for die N) and the register with
``{SELECT.APBANKSEL, A[3:2]}``. AP reads are posted in both SWD and JTAG. An AP read returns the result of the
previous AP read and starts a new one, and RDBUFF returns the last result without a new access. The last result is
0 after a probe reset, and a core reset leaves it in place. An access to an APSEL above 8 reads 0, ignores writes
and sends no command. Only one AP access is in flight for the whole port.


Access port register model
==========================

Each of the nine APs is a MEM-AP with 64-bit addresses, modelled on the register description in the MEM-AP
register model (section 2) and the AHB5 CSW layout in AP CSW register for AHB5 and APB5 (section 2). The APs use
the 256-byte AP register map that SELECT.APBANKSEL reaches, so BASE sits at 0xF0 and 0xF8, not at the 4 KB
offsets that the MEM-AP register model gives in section 2.1.

.. table:: AP registers

   ======  =============  ======  ===========  ======================================================
   Offset  Register       Access  Reset        Use
   ======  =============  ======  ===========  ======================================================
   0x00    CSW            RW      0xC300_0042  control and status word (below)
   0x04    TAR low        RW      0            transfer address bits [31:0]
   0x08    TAR high       RW      0            transfer address bits [63:32]
   0x0C    DRW            RW                   data at TAR, CSW.Size wide
   0x10    BD0            RW                   word at ``{TAR[63:4], 0x0}``
   0x14    BD1            RW                   word at ``{TAR[63:4], 0x4}``
   0x18    BD2            RW                   word at ``{TAR[63:4], 0x8}``
   0x1C    BD3            RW                   word at ``{TAR[63:4], 0xC}``
   0xF0    BASE high      RO      0x0000_0000
   0xF4    CFG            RO      0x0000_0002  LA = 1 (64-bit addresses), LD = 0 (no large data)
   0xF8    BASE low       RO      0x0000_0002  format bit set, no debug entry present
   0xFC    IDR            RO      0x0477_0028
   ======  =============  ======  ===========  ======================================================

Other offsets read 0 and ignore writes.

.. table:: CSW fields

   ======  ============  ======  ====================================================================
   Bits    Field         Access  Behaviour
   ======  ============  ======  ====================================================================
   31      DbgSwEnable   RW      loaded from CTRL.dbg_en at core reset and whenever CTRL is written
   30:24   Prot          RW      reset 0x43 (non-secure, privileged data access), sent as ``prot``
   23      SDeviceEn     RO      CTRL.sdevice_en
   7       TrInProg      RO      access pending, reads 0 through the probe (a pending access gives WAIT)
   6       DeviceEn      RO      1
   5:4     AddrInc       RW      0b00 off, 0b01 single, 0b10 and 0b11 stored as 0b00
   2:0     Size          RW      0 byte, 1 halfword, 2 word, larger values stored as 2
   others                RO      0
   ======  ============  ======  ====================================================================

Prot bit 30 is the non-secure bit (HNONSEC), and bits 29:24 are passed to the die unchanged (AP CSW register for
AHB5 and APB5, sections 2.1 and 2.2). The sizes follow the MEM-AP register model, section 2.4, without the large
data sizes, since CFG.LD is 0 (section 2.5). Single auto-increment follows section 2.3.

Data accesses
-------------

- DRW accesses TAR with CSW.Size. BDn always accesses a 32-bit word at ``{TAR[63:4], 4n}`` and never changes TAR
  (MEM-AP register model, section 2.2).
- With AddrInc 0b01, every DRW access that sends a command adds the size in bytes to TAR[9:0] only, so TAR wraps
  within its 1 KB block and TAR[63:10] does not change.
- A read sends an AP read command, and a write sends an AP write command, to die APSEL with ``size`` and ``prot``
  from CSW and the address flit set to the access address. The byte lanes are those of the address aligned down
  to the size. A write places the 32-bit DRW or BDn value in the half of the data word selected by address bit 2
  and zeroes the other half, and ``strb`` marks the accessed bytes. A read returns the half of the response word
  selected by address bit 2.
- The host gives the command a tag, and the access ends when its response retires (see Tags and responses).

Access errors
-------------

- With DbgSwEnable = 0, or with Prot bit 30 = 0 (secure) while SDeviceEn = 0, a DRW or BDn access sends no
  command. It ends at once with an error, which sets STICKYERR, and TAR does not change. This follows the
  HNONSEC and SDeviceEn table in AP CSW register for AHB5 and APB5, section 2.3.
- A response with status SLVERR, TIMEOUT or LINK_DOWN sets STICKYERR when its access retires. The data of a
  failed read is 0, and it is returned by the next AP read or RDBUFF like any other result.


Tags and responses
==================

Host commands take tags per die in ring order from 8 slots (the OUTSTANDING register), passing over quarantined
slots, and retire per die in the order in which they took their tags. Responses from different dies may arrive in
any order. The block sinks every response to the host.

- The response timeout (RSP_TIMEOUT) counts from the cycle in which a slot becomes its die's oldest. On expiry the
  command retires with TIMEOUT, and its slot stays quarantined until its late response arrives (the response is
  then discarded) or the link re-initializes. A late response therefore never completes a newer command, and the
  die goes on with the slots it has left. Die 0 (the local access port) has no link to re-initialize, so apart
  from a late response only a core reset frees its quarantined slots.
- A command waits for a tag at the head of its queue. When the slot at the tail of its die's ring has not been
  free for RSP_TIMEOUT cycles of that wait in a row, the host port discards the command, and every later command
  toward that die until that slot is free again. A slot that a late response frees after the tail has passed it
  is taken when the tail comes round again. Such a command retires with TIMEOUT and counts as a response timeout.
- A response whose tag is not outstanding is discarded and counted in ERR_COUNT.
- When a link leaves UP, every outstanding command of that die retires with LINK_DOWN, in order, and its
  quarantined slots are freed. A response that has not reached the host port when its link leaves UP is
  discarded and counted, and its command retires with LINK_DOWN.
- An output is dead while its link is not UP, or once something has waited for it for DEAD_TIMEOUT cycles in
  which no flit left its output register, whether for lack of credits or because the port took nothing. Packets
  toward a dead output are discarded whole at every input, in both classes, with or without credits. A packet
  already granted when the output dies is cut. The rest of it is dropped at its input, and the output completes
  it toward the port with padding flits (data 0, aborted, the last one marked last) whenever the port takes flits
  again, so the peer discards it. The output stops being dead once its output register is empty and each class
  has room for the longest packet of its class (9 command flits, 2 response flits), or when its link comes up
  again. The host port also discards a command toward a dead die before it takes a tag. A discarded host
  command retires with LINK_DOWN when the link is down and with TIMEOUT otherwise. A host command cut after its
  header left retires by the response timeout. A die that stops taking flits therefore costs only its own
  accesses.


Where requests meet
===================

.. table:: Outcomes of competing requests

   ===================================================  ==============================================================
   Case                                                 Outcome
   ===================================================  ==============================================================
   Two dies write the same address of a third die       Order is kept per input, output and class. Across inputs the
                                                        order is free. Each packet arrives whole.
   A probe write and a download line to the same die    Order is free. The host port merges the two command queues by
   address                                              packet, and each packet arrives whole, so the die sees the
                                                        whole line and the whole write in one order or the other.
   Debug and download commands to one die               Each queue keeps its order. While a bank drains, download
                                                        packets go first and debug packets wait at most one drain
                                                        (32 packets, 288 cycles when the die takes a flit every
                                                        cycle).
   A command toward a die without a free tag            It waits at the head of its queue, and the other queue goes
                                                        on. After RSP_TIMEOUT cycles without a free tag it is
                                                        discarded (see Tags and responses).
   A command and a response toward the same die         Independent. They have separate queues and credits, and a
                                                        response never waits behind a command.
   DL_COMMIT while the other bank drains                The filling bank is closed and sent right after the draining
                                                        bank, lines in order. New beats wait until a bank is free.
   DL_COMMIT with an empty filling bank                 No effect, answered OKAY.
   Two beats to the same word                           The second breaks the sequence and starts a new bank.
                                                        Both lines are sent, the earlier first.
   AXI read and write at the same time                  Both proceed. A DL_STATUS read shows the state before or
                                                        after a write in flight, the order is free.
   CTRL write and a probe access that checks            The write takes effect in the core cycle after it is done. An
   SDeviceEn or DbgSwEnable in the same cycle           access checked in that cycle uses the old value. Across the
                                                        two ports the order is free, but an access sees one
                                                        value.
   CTRL write and a probe CSW write in the same cycle   The CSW write sets DbgSwEnable of its own AP. The CTRL value
                                                        applies to the other eight.
   ERR_COUNT clear and a counted event                  The clear wins, and the event is not counted.
   Response and link re-initialization together         A response that has not reached the host port when the
                                                        link leaves UP is discarded and counted, and its command
                                                        retires with LINK_DOWN.
   ===================================================  ==============================================================


Resets
======

No port accepts a transfer while the logic behind it is in reset. Ready outputs are low, no acknowledge is given,
valid outputs are low, and a probe access is not performed. A transfer offered in the first cycle after a reset
ends is either held off by the port's ready, acknowledge or WAIT and then carried out, or it is answered with an
error as stated below. It is not lost silently, nor performed twice.

Core reset alone
----------------

- Every packet, queue, bank and tag inside the block is dropped, and the registers and AP models return to their
  reset values. The local access port is reset with the core.
- Every link goes to INIT1, so its peer re-initializes and discards any partial packet.
- AXI write bursts already accepted are answered SLVERR by the fab_clk side, which takes and drops their remaining
  beats. A DL_STATUS read already accepted is answered OKAY with bit 32 set. Once the fab_clk side has seen the
  reset, no new AXI address or data is taken until the core is out of reset and the crossing is re-established.
- The probe side and the cfg side each see the core reset at the third or fourth rising edge of their own clock
  after ``core_rst_n`` falls, or one edge later when a synchronizer settles late. A side withdraws its acknowledge
  of a core reset at the third or fourth edge after ``core_rst_n`` rises. A core reset that begins before that
  withdrawal reaches the core is seen at the second to fourth edge after the withdrawal instead. A request that a
  side raised before it saw the reset is pending. The core takes only requests raised later and holds them until it
  is out of reset, so a pending request is never performed after the reset.
- The probe side raises the request of an AP access at the third rising edge of probe_clk after the one that starts
  the access. That is the edge that samples the data parity bit of an SWD write, the edge at which the block starts
  to drive the ACK of an SWD read, or the edge that leaves Update-DR. An AP access whose request the probe side
  raised before it saw the core reset (at the latest at the third rising edge of probe_clk after ``core_rst_n``
  falls, or after the withdrawal above) is pending and ends with STICKYERR set. It may have been performed before
  the reset. A later one is held and performed, and AP accesses and RDBUFF reads are answered WAIT meanwhile.
- The cfg side raises a register request at the rising edge of cfg_clk after the one that first samples
  ``cfg_req`` high. A register request that the cfg side raised before it saw the core reset (``cfg_req`` first
  sampled high at the latest at the second rising edge of cfg_clk after ``core_rst_n`` falls, or after the
  withdrawal above) is pending and is acknowledged with ``cfg_err`` = 1 and ``cfg_rdata`` = 0. A later one is held
  and performed.

Fab reset alone
---------------

- The AXI4 side clears, and bursts it had accepted get no response.
- The write data FIFO is cleared as a unit, and no word that was not written is ever read.
- Beats already in a bank stay and are sent. A bank that is not full waits for a commit or more beats.
- STATUS [17] is set during the reset.

Register port reset alone
-------------------------

- The handshake clears and ``cfg_ack`` goes low. The registers are in the core and keep their values.
- An access already taken by the core is performed once, but its acknowledge is lost, so the requester must
  repeat a write whose acknowledge it did not see.
- The core takes a new request only after it has seen ``cfg_req`` low.

Probe reset alone
-----------------

- The debug port clears, including SELECT and every CTRL/STAT bit. The SWD port leaves the reset idle and takes a
  request without a line reset.
- An AP access already taken by the core completes there, and its result is dropped. The AP registers are in the
  core and keep their values. The last read result is cleared to 0.
- The core takes a new request only after it has seen the request low.
- STATUS [16] is set during the reset.
