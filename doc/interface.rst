.. ============================================================================
.. interface.rst : ports, formats, registers and protocols
.. ============================================================================

=======================
Norris-EKF interface
=======================

1 Overview
==========

Norris-EKF (``norris_ekf``) fits endcap tracks with an extended Kalman filter.
It takes stubs for five disks and seeds from a track finder, and returns one
fitted track for every seed. This document gives what is seen at the ports and
registers of the block, and of its tile (``ekf_tile``), fully enough to verify
the design from. The arithmetic of the fit is given in the specification
(``doc/specification.rst``), and the reference model follows both bit for bit.

All signals are active high unless the name ends in ``_n``. All stream
interfaces transfer a word in each cycle in which valid and ready are both 1
at a rising edge of their clock. Once valid is 1 it stays 1, with the data
unchanged, until the word is taken.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has one clock input. The AXI clock is made inside the block from
``clk`` by an integrated clock gate whose enable is ``axi_clk_en``. The gate
samples its enable while ``clk`` is low, so an edge of ``axi_clk`` follows
every core cycle in which ``axi_clk_en`` is 1.

The following table lists the clocks.

============ ============================== ============ ============ =================
Clock        Source                         func period  shift period Ports timed to it
============ ============================== ============ ============ =================
``clk``      port ``clk``                   0.943 ns     10 ns        all but AXI
``axi_clk``  clock gate on ``clk``          1.886 ns     10 ns        ``axi_*``
============ ============================== ============ ============ =================

The chip's clock controller drives ``axi_clk_en`` high in the core cycle
before each rising edge of the AXI master's 530 MHz clock, and low in the
cycle after. Both sides then see the same edges, as the waveform shows
(one character per half core cycle).

.. code-block:: text

   clk           _|‾|_|‾|_|‾|_|‾|_|‾|_|‾|_
   master clock  _|‾‾‾|___|‾‾‾|___|‾‾‾|___
   axi_clk_en    ‾‾|___|‾‾‾|___|‾‾‾|___|‾‾
   axi_clk       _|‾|_____|‾|_____|‾|_____

An enable that is high in the same cycle as the master's clock would put
``axi_clk`` one core cycle behind the master, so the AXI ports would then be
sampled one core cycle late. ``axi_clk_en`` may be held at 0 for any time
while no AXI transaction is in progress. In mode ``shift`` (``scan_en`` = 1)
the gate passes every edge of ``clk``.

2.2 Resets
----------

Both resets are synchronous and active low. Each is registered at its port
and reaches its registers through a pipeline of fixed depth.

=============== ========== =====================================================
Reset           Clock      Clears
=============== ========== =====================================================
``rst_n``       clk        datapath, tiles, stub buffer pointers, feeder and
                           collector state, configuration and status registers
``axi_aresetn`` axi_clk    AXI4-Lite channel state only
=============== ========== =====================================================

The following rules hold for a core reset (``rst_n`` low for at least one
rising edge of ``clk``).

- Every stream ready (``stub<d>_ready``, ``seed_ready``) is 0 after the
  rising edge of ``clk`` that samples ``rst_n`` low, and stays 0 while the
  reset lasts. No stream transfer is accepted at any later edge.
- Every AXI ready (``axi_awready``, ``axi_wready``, ``axi_arready``) is 0
  after the first rising edge of ``axi_clk`` at or after that edge, and stays
  0 while the reset lasts. The AXI readies are launched by ``axi_clk`` alone,
  because the AXI ports' budget leaves no time for a path from ``clk``.
- A transfer accepted at the sampling edge or earlier, or at that first edge
  of ``axi_clk``, takes effect before the logic behind it clears, which
  happens at least three core cycles after the sampling edge.
- ``track_valid`` is 0 at the latest from the third rising edge after the
  sampling edge, and every track in flight is lost.
- A reset shorter than seven core cycles is held inside the block until the
  seventh rising edge after the sampling edge, so that it reaches every stage
  of the reset pipeline as a longer one does.
- The readies rise again within eight core cycles after ``rst_n`` is sampled
  high, or after that seventh edge for a shorter reset, once every stage of
  the reset pipeline is released. An access in the first cycle in which a
  ready is 1 is accepted normally.
- The configuration registers return to their reset values, and the geometry
  and field memories keep their contents.
- After the reset the block realigns the six streams on an event boundary, as
  section 4.4 describes.
- The pass-through stages have no reset. The barrel fitter's bus keeps flowing
  through a core reset with its normal four-cycle delay. The power-on reset
  must last at least seven core cycles (``rst_n`` low at seven rising edges
  of ``clk``) with ``barrel_in_valid`` at 0. The pass-through valid bits need
  four of them, and the stage that holds a short reset to its seventh edge
  needs all seven to start from a known state.

The following rules hold for an AXI reset (``axi_aresetn`` low at a rising
edge of ``axi_clk``).

- ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 after the rising
  edge of ``axi_clk`` that samples ``axi_aresetn`` low.
- A transaction in progress is dropped without a response. A write whose
  address and data have both been accepted still takes effect.
- ``axi_bvalid`` and ``axi_rvalid`` are 0 after the rising edge of
  ``axi_clk`` that samples ``axi_aresetn`` low.
- The core keeps running with its configuration.
- The readies rise again within three edges of ``axi_clk`` after
  ``axi_aresetn`` is sampled high, unless a core reset holds them.

3 Ports
=======

3.1 Block ports
---------------

The following table lists the ports of ``norris_ekf``. Every port except the
barrel bus sits on the south edge.

======================== ===== ===== ========= ===================================
Port                     Dir   Width Clock     Function
======================== ===== ===== ========= ===================================
``clk``                  in    1     ...       core clock
``rst_n``                in    1     clk       core reset
``axi_clk_en``           in    1     clk       enable of the AXI clock gate
``axi_aresetn``          in    1     axi_clk   AXI reset
``stub<d>_valid``        in    1     clk       stub stream of disk d (d = 0 to 4)
``stub<d>_data``         in    64    clk       stub word (section 4.1)
``stub<d>_ready``        out   1     clk
``seed_valid``           in    1     clk       seed stream
``seed_data``            in    128   clk       seed word (section 4.2)
``seed_ready``           out   1     clk
``track_valid``          out   1     clk       fitted-track stream
``track_data``           out   192   clk       track word (section 4.3)
``track_ready``          in    1     clk
``axi_aw*``, ``axi_w*``  ...   ...   axi_clk   AXI4-Lite slave (section 5)
``axi_b*``, ``axi_ar*``,
``axi_r*``
``barrel_in_valid``      in    2     clk       barrel fitter's bus, west edge
``barrel_in_data``       in    256   clk
``barrel_out_valid``     out   2     clk       the same bus, east edge
``barrel_out_data``      out   256   clk
``scan_en``              in    1     clk       scan shift enable
``scan_in``              in    16    clk       scan chain inputs
``scan_out``             out   16    clk       scan chain outputs
======================== ===== ===== ========= ===================================

The pass-through bus has no ready. Each bit of ``barrel_out_data`` and
``barrel_out_valid`` equals the same bit of ``barrel_in_data`` and
``barrel_in_valid`` exactly four rising edges of ``clk`` earlier, at all
times after the power-on reset. Bits 127:0 and valid bit 0 pass through the
south row of tiles, and bits 255:128 and valid bit 1 through the north row.

The scan ports are wired into the chains by the physical flow. In the RTL
``scan_out`` is 0, and ``scan_en`` reaches the AXI clock gate's test enable
and each tile's ``scan_en``.

3.2 AXI4-Lite ports
-------------------

The AXI4-Lite slave has a 16-bit address and a 32-bit data bus, with the
following ports. All are sampled and driven on rising edges of ``axi_clk``.

=================== ===== ===== ==============================================
Port                Dir   Width Function
=================== ===== ===== ==============================================
``axi_awaddr``      in    16    write address, bits 1:0 ignored
``axi_awvalid``     in    1
``axi_awready``     out   1
``axi_wdata``       in    32    write data
``axi_wstrb``       in    4     byte strobes, all four must be 1
``axi_wvalid``      in    1
``axi_wready``      out   1
``axi_bresp``       out   2     OKAY (0) or SLVERR (2)
``axi_bvalid``      out   1
``axi_bready``      in    1
``axi_araddr``      in    16    read address, bits 1:0 ignored
``axi_arvalid``     in    1
``axi_arready``     out   1
``axi_rdata``       out   32    read data, 0 with SLVERR
``axi_rresp``       out   2     OKAY (0) or SLVERR (2)
``axi_rvalid``      out   1
``axi_rready``      in    1
=================== ===== ===== ==============================================

3.3 Tile ports
--------------

The following table lists the ports of ``ekf_tile``. Every input is captured
by a register near its pin and every output is driven by one. No
combinational path runs from a tile input to a tile output.

========================= ===== ===== ====== =====================================
Port                      Dir   Width Edge   Function
========================= ===== ===== ====== =====================================
``clk``                   in    1     south  core clock
``rst_n``                 in    1     south  reset from the spine's reset pipeline
``barrel_in_valid``       in    1     west   pass-through input
``barrel_in_data``        in    128   west
``barrel_out_valid``      out   1     east   pass-through output, one cycle later
``barrel_out_data``       out   128   east
``pkt_in_valid``          in    1     south  packet beat from the spine or south tile
``pkt_in_data``           in    96    south
``pkt_in_credit``         out   2     south  bit 0: own queue, bit 1: forward queue
``pkt_out_valid``         out   1     north  packet beat to the north tile
``pkt_out_data``          out   96    north
``pkt_out_credit``        in    2     north  credits from the north tile
``trk_in_valid``          in    1     north  track beat from the north tile
``trk_in_data``           in    96    north
``trk_in_credit``         out   1     north  credit to the north tile
``trk_out_valid``         out   1     south  track beat to the south tile or spine
``trk_out_data``          out   96    south
``trk_out_credit``        in    1     south  credit from the south tile or spine
``scan_en``               in    1     south  scan shift enable
``scan_in``               in    4     south  scan chain inputs
``scan_out``              out   4     south  scan chain outputs
========================= ===== ===== ====== =====================================

In the north row the top ties ``pkt_out_credit``, ``trk_in_valid`` and
``trk_in_data`` to 0 and leaves ``pkt_out_valid``, ``pkt_out_data`` and
``trk_in_credit`` open.

4 Stream formats
================

4.1 Stub word
-------------

A stub word carries one stub of one disk. The stubs of an event are sent in
order of their address, from address 0, at most 128 on each disk.

======= ========= ================================================================
Bits    Field     Meaning
======= ========= ================================================================
63      last      last word of the event on this disk
62      empty     the disk has no stub in this event (only with last = 1)
61:58   event     event number, counting modulo 16
57:50   module    geometry memory address of the stub's module
49:42   bin       field memory address of the stub's r-z bin
41:24   phi       measured phi, signed, 2^-16 rad
23:0    rho       measured coordinate along the module, signed, 2^-10 cm
======= ========= ================================================================

A word with empty = 1 holds no stub, and its other fields are ignored apart
from the event number. The n-th word of an event (counting from 0) is stored
at address n. A word at address 128 or above is discarded and counts one in
``ERRORS``, and its last flag still ends the event.

4.2 Seed word
-------------

A seed word carries one seed of one event. Seeds are fitted in any order of
completion.

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
127     last        last seed of the event
126     empty       the event has no seed (only with last = 1)
125:122 event       event number, counting modulo 16
121:108 tag         returned with the fitted track
107:103 valid       one bit for each disk, 1 when the seed names a stub there
102:96  stub4       stub address on disk 4
95:89   stub3       stub address on disk 3
88:82   stub2       stub address on disk 2
81:75   stub1       stub address on disk 1
74:68   stub0       stub address on disk 0
67:50   rinv        curvature, signed, 2^-24 cm^-1
49:32   phi0        phi at the beam line, signed, 2^-16 rad
31:16   tanl        tan lambda, signed, 2^-12
15:0    z0          z at the beam line, signed, 2^-9 cm
======= =========== ==============================================================

A word with empty = 1 carries no seed, and its other fields are ignored
apart from the event number.

4.3 Track word
--------------

A track word carries one fitted track. Its state and covariance formats are
those of the specification.

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
191:178 tag         the seed's tag
177:164 chi2        the 24-bit chi-square shifted right by four bits (2^-4),
                    0 when negative, 16383 when larger
163:140 p33         covariance of z0
139:116 p22         covariance of tan lambda
115:92  p11         covariance of phi0
91:68   p00         covariance of the curvature
67:50   rinv        fitted curvature
49:32   phi0        fitted phi0
31:16   tanl        fitted tan lambda
15:0    z0          fitted z0
======= =========== ==============================================================

Tracks leave in order of completion. Two seeds sent in order may leave in
either order, and the tag tells them apart.

4.4 Events
----------

An event is at most 128 stubs on each disk and the seeds that refer to them.
Every disk and the seed stream end each event with a word whose last flag is
1. A disk with no stub sends one word with last and empty set, and an event
with no seed sends one seed word with last and empty set.

Each disk's stub buffer takes the words of one event and the first word of
the next, then holds its ready at 0 until it is released, with that word
waiting in its input register. A buffer is released once the event's last
seed has been taken and every seed of the event has either had its stub on
that disk read or been found to skip that disk. The buffer then takes the
rest of the next event.
Each disk is released on its own.

A seed is handled as follows, for each disk.

- If its valid bit is 0, the disk is skipped.
- If the stub at its address has been written, the stub is read.
- If the disk's last word has been taken and the address lies beyond the last
  stub, the disk is skipped and ``ERRORS`` counts one. An empty disk has no
  stub, so every address that a seed names there lies beyond the last stub.
- Otherwise the seed waits until its stub is written.

A skipped disk leaves the track unchanged at that step. A track with every
disk skipped leaves with its seed state, the initial covariance and a
chi-square of 0.

A seed of event e waits in the seed port's input register while any disk
buffer still holds an event before e - 1, and the port takes no further seed
meanwhile, so that the tracks in flight belong to at most two events on each
disk.

After every core reset, including the power-on reset, the block discards the
words of each stream up to and including its first word with last = 1. The
next word on each stream begins an event. If the six streams begin different
events, each stream that is behind discards whole events until all six begin
the same event, which is the latest of the six, compared modulo 16 within a
window of eight events. Discarded words are counted in ``DISCARDS``. A source
that starts from power-on therefore begins each stream with one word that
has last and empty set.

4.5 Tile packets
----------------

The spine sends each tile packets of two 96-bit beats, first beat first, and
each tile returns tracks in the same way. The two beats of a packet may be
separated by idle cycles. A packet for the north tile of a column passes
through the south tile's forward queue, and the south tile clears its north
flag. A tile takes packet and track beats at every rising edge of ``clk``
after the one that samples its ``rst_n`` high.

The following table gives the first beat of a seed packet. The second beat
holds the initial covariance diagonal, p00 in bits 95:72, p11 in 71:48, p22
in 47:24 and p33 in 23:0.

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
95:94   kind        1 for a seed packet
93      north       1 for the north tile of the column
92:91   slot        track slot in the tile, 0 to 2
90:77   tag         the seed's tag
76:68   unused      0
67:0    state       rinv, phi0, tanl, z0 as in the seed word
======= =========== ==============================================================

The following table gives a disk packet.

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
95:94   kind        2 for a disk packet (first beat)
93      north       1 for the north tile of the column
92:91   slot        track slot in the tile
90      skip        no stub on this disk, the step changes nothing
89:87   disk        disk number, 0 to 4
86:63   rho         stub coordinate, as in the stub word
62:45   phi         stub phi, as in the stub word
44:29   z           module z, from the geometry memory
28:13   tilt        module tilt, from the geometry memory
12:0    unused      0
95:80   v0          phi variance, from the geometry memory (second beat)
79:64   omega       inverse rho resolution, from the geometry memory
63:46   field       field factor, from the field memory
45:0    unused      0
======= =========== ==============================================================

In a disk packet with skip set, the stub, geometry and field fields are 0.
A track packet is the track word, bits 191:96 in the first beat and 95:0 in
the second.

Every link is credit based. A sender starts with as many credits as the
receiving queue has entries, spends one for each packet and gets one back
for each one-cycle credit pulse. The following table gives the queue sizes.

=================================== =========
Queue                               Packets
=================================== =========
tile's own packet pool              8
tile's forward queue                2
tile's track input from the north   2
spine's track input of each column  2
=================================== =========

The spine sends exactly one seed packet and then exactly five disk packets,
in disk order, for every track, with skip set for a skipped disk. It sends a
slot's packets at least 44 cycles apart, apart from a seed packet and its
disk 0 packet, which follow each other. A slot is open again for the spine
44 cycles after its track's disk 4 packet has been sent. The spacing is just
under the 48 cycles of a slot's turns, so that a packet is in time for its
turn and a slot never has more than two packets waiting in its tile. The tile fits up to three
tracks at once, one in each slot, and holds one waiting seed for each slot.
A seed that finds its slot's waiting register full stays in the pool until
the register frees. A track starts in its slot's first issue turn after its
seed and disk 0 packet are in and the slot's previous track has left its
registers. A track's fifth step issues only when the tile's result queue
(two entries) has a free entry, which the step reserves, so a stalled track
port stops the tile rather than losing a track. After its fifth step the
track's result moves to the track sender, and the slot is free.

5 Registers
===========

5.1 Access rules
----------------

Registers and memories are reached over AXI4-Lite. Every access is one
32-bit word. One read and one write may be in flight at the same time. A read
whose address is accepted at the same edge as a pending write's address, or
later, waits until that write has taken effect, so a read that meets a write
on one register returns the written value. A read accepted before a write's
address returns the value from before that write.

A write accepted at the edge that samples either reset low still takes
effect. A read accepted at the edge that samples the core reset low returns
the value from before the reset. After an AXI reset a read already accepted
gets no response.

The following accesses get SLVERR and change nothing: an address that maps
to nothing, a write to a read-only register, a write whose ``axi_wstrb`` is
not 4'b1111, and any access to the geometry or field memory while the block
is not idle. The block is idle when ``CTRL.ENABLE`` is 0 and no seed, stub
or track is held anywhere in the block, the stub buffers included
(``STATUS.IDLE`` = 1). A buffer that holds part of an event, or stubs whose
seeds have not come, keeps the block busy until the event completes or a
core reset clears it. ``STATUS.IDLE`` is 1 within two core cycles after the
block has become idle (with ``CTRL.ENABLE`` at 0 and no stub left in a
buffer, within two core cycles after the last track is taken).

5.2 Register map
----------------

The following table gives the registers. Unused bits read 0.

========== ============ ====== ======== ============================================
Offset     Name         Access Reset    Function
========== ============ ====== ======== ============================================
0x0000     CTRL         RW     0        bit 0 ENABLE: accept seeds and stubs
0x0004     STATUS       RO     ...      bit 0 IDLE, bit 1 ALIGNED (streams realigned)
0x0008     TRACKS       RO     0        tracks sent, counting modulo 2^32
0x000C     ERRORS       RO     0        disks skipped because the address lies
                                        beyond the last stub, modulo 2^32
0x0010     DISCARDS     RO     0        stream words discarded while realigning,
                                        modulo 2^32
0x0020     INIT_P00     RW     0        bits 23:0, initial covariance of the curvature
0x0024     INIT_P11     RW     0        bits 23:0, initial covariance of phi0
0x0028     INIT_P22     RW     0        bits 23:0, initial covariance of tan lambda
0x002C     INIT_P33     RW     0        bits 23:0, initial covariance of z0
0x1000     GEOMETRY     RW     ...      256 entries of 64 bits, low word at
to 0x17FC                               0x1000 + 8i, high word at 0x1004 + 8i
0x2000     FIELD        RW     ...      256 entries of 32 bits at 0x2000 + 4i
to 0x23FC
========== ============ ====== ======== ============================================

While ``CTRL.ENABLE`` is 0 every stream ready is 0. Clearing ENABLE stops
new words, and the tracks in flight finish and leave.

``STATUS.ALIGNED`` is 0 from a core reset until all six streams begin a
common event after it, then 1. ``TRACKS`` counts a track within two core
cycles after it is taken.

5.3 Geometry and field memories
-------------------------------

A geometry entry holds one module. The following table gives its fields.

======= ============ =============================================================
Bits    Field        Meaning
======= ============ =============================================================
63:48   omega        inverse rho resolution, unsigned, 2^-10 cm^-1
47:32   v0           phi variance, unsigned, 2^-34 rad^2
31:16   tilt         module tilt, unsigned, a full turn is 2^16
15:0    z            module z, signed, 2^-6 cm
======= ============ =============================================================

The geometry memory has no write mask, so its wrapper holds the low word.
A write to a low word (offset 0x1000 + 8i) stores the data in a holding
register and leaves the memory unchanged. A write to a high word (offset
0x1004 + 8i) writes entry i with the data as bits 63:32 and the holding
register as bits 31:0, whatever entry the low word was written for. A read of
either word returns the memory's contents. The holding register is cleared
by a core reset.

A field entry holds the field factor of one r-z bin in bits 17:0, signed,
2^-16. The factor includes the one half of the helix's phi slope, so a
nominal field reads 0.5. Bits 31:18 are stored and read back but not used.
