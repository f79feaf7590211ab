Bergelmir-WP interface
======================

Bergelmir-WP packs the control points of tessellation patches into 32-lane
hull-shader waves. This document gives what you see at the ports and in the
registers, fully enough to build a testbench or a reference model from it.
Every rule that fixes a lane, a beat, a record or a response is stated here.
Timing within the pipeline is described only where it can be seen at a port.

All L2 ports are sampled and driven on the rising edge of ``l2_clk``. All
AHB-Lite ports are sampled and driven on the rising edge of ``cfg_clk``.

Ports
-----

======== ============================= ===== ======= ==========================================
edge     port                          dir   width   use
======== ============================= ===== ======= ==========================================
west     ``vf_valid``                  in    1       patch offered
west     ``vf_ready``                  out   1       patch taken when both are 1
west     ``vf_index``                  in    128     point k in bits 32k+31 to 32k
west     ``vf_header``                 in    40      point count in bits 2 to 0, the rest opaque
west     ``wd_valid``                  in    1       wave-done, no back-pressure
west     ``wd_wave``                   in    4       tag of the finished wave
north    ``sl_valid``                  out   1       wave beat offered
north    ``sl_ready``                  in    1       beat taken when both are 1
north    ``sl_data``                   out   256     lanes 8b to 8b+7 of beat b
north    ``sl_wave``                   out   4       wave tag
north    ``sl_beat``                   out   2       beat number 0 to 3
north    ``sl_lanes``                  out   6       lane count of the wave, 1 to 32
east     ``ts_valid``                  out   1       patch record, no back-pressure
east     ``ts_record``                 out   192     patch record
south    ``cfg_clk``                   in    1       configuration clock (HCLK)
south    ``ahb_hresetn``               in    1       AHB-Lite reset (HRESETn)
south    AHB-Lite inputs               in    52      slave inputs, listed below
south    ``ahb_hreadyout``             out   1       HREADYOUT
south    ``ahb_hresp``                 out   1       HRESP
south    ``ahb_hrdata``                out   32      HRDATA
south    ``l2_clk``                    in    1       L2 clock
south    ``l2_rst_n``                  in    1       L2 reset, asynchronous assertion
south    ``scan_en``                   in    1       scan shift enable, clock-gate test enable
south    ``scan_mode``                 in    1       scan mode, L2 reset bypass
south    ``scan_in``                   in    16      scan chain inputs
south    ``scan_out``                  out   16      scan chain outputs
======== ============================= ===== ======= ==========================================

The AHB-Lite slave inputs are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready``.

Every output is driven by a register. The three handshake outputs
(``vf_ready``, ``sl_valid`` and ``ts_valid``) are also gated by the L2 reset,
so they fall as soon as ``l2_rst_n`` is asserted. No input reaches an output
without passing a register. In functional mode ``scan_en`` and ``scan_mode``
are 0.

Patches
-------

A patch is offered on the west port in one beat. It is taken on an edge at
which ``vf_valid`` and ``vf_ready`` are both 1. ``vf_valid`` may rise in any
cycle, and the design takes a patch in every cycle in which it is ready.
You may drop ``vf_valid`` or change the patch while ``vf_ready`` is 0.

The point count is ``vf_header[2:0]``. Counts 1 to 4 are valid. A count of 0
or of 5 to 7 is malformed: the patch is then taken as four points, and the
MALFORMED counter is incremented. Points at or above the count are ignored.
The header is returned unchanged in the patch's record, including a malformed
count.

Each taken patch gets an arrival number. Patches are placed, sent and recorded
strictly in arrival order.

Lookup and allocation
---------------------

Each point is looked up among the points already placed in the open wave.
A point that was placed before in the same wave takes the lane that it already
has, as far as the window and the slot table can see it. A new point takes
the next free lane. The rules below fix every lane, so that a reference model
predicts every beat and every record.

The *window* holds the points of the last W/4 patches placed in the open wave,
with their lanes. W is the window size of the design, 48 in this revision, so
the window holds twelve patches.

The *slot table* holds 512 entries of index, wave and lane. Each point has one
entry address, formed from its index ``x`` by a fixed fold:

* bank bit 0 is ``x[0]``,
* bank bit 1 is the parity of ``x[12:4]``,
* set bits 6 to 0 are ``x[7:1] ^ x[14:8] ^ x[21:15] ^ x[28:22]``.

The points of a patch are taken in order 0 to count−1. With sharing enabled
(CONTROL.SHARE is 1), each point gets its lane by the first rule that applies:

1. A point equal to an earlier point of the same patch takes that point's lane.
2. A point equal to a window entry takes the lane of the newest such entry.
3. A point whose slot-table entry holds its index, valid in the open wave,
   takes the lane stored there.
4. Any other point is new. New points take lanes from the wave's lane pointer
   upward, in point order, and the pointer moves past them.

Only some points of a patch may use the slot table. Among the points that are
not equal to an earlier point of the same patch (rule 1), the lowest-numbered
point of each bank *owns* that bank for this patch. A point that does not own
its bank sees a table miss under rule 3, and its entry is not written.

After the patch has been placed, every owner's entry is written with its index,
the wave in which the patch landed, and its lane. This is done whatever rule
gave the lane. An entry written by an earlier patch is overwritten.

With sharing disabled, every point of the patch is new, duplicates within the
patch included. The window and the table are still written, and their content
is never used while sharing stays disabled.

Fit test and wave closing
^^^^^^^^^^^^^^^^^^^^^^^^^

A wave holds at most 32 lanes and at most PATCH_LIMIT patches. A patch first
counts its new points against the open wave. If the lane pointer plus the new
points exceeds 32, or if the open wave already holds PATCH_LIMIT patches, the
open wave is closed. The patch is then placed in a new wave, where the window
and the table are empty, so every distinct point of the patch is new (rule 1
still applies). This fit test is the only way in which a patch closes a wave.
A wave that reaches exactly 32 lanes, or exactly PATCH_LIMIT patches, stays
open until a later patch fails the fit test or another close comes.

A wave is opened by its first patch. No wave is open after reset or after a
close until the next patch is placed. A wave is also closed in two other ways:

* Idle close. When IDLE_CLOSE is not 0, an open wave is closed after
  IDLE_CLOSE consecutive cycles in which no patch is at the allocation stage.
  A patch that waits at that stage for a free wave tag counts as present.
* Flush. Writing 1 to COMMAND.FLUSH requests a flush. When the request reaches
  the L2 side, an open wave is closed. If a patch is at the allocation stage in
  that cycle, the wave is closed before that patch is placed, and the patch
  opens the next wave. A flush with no open wave does nothing.

Closing a wave empties the window and invalidates every slot-table entry
before the next patch is placed.

Idle close as seen at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An idle cycle is a cycle with a wave open and no patch at the allocation
stage. The wave is closed at the end of the IDLE_CLOSE-th idle cycle in a row.
Every patch spends the same number of cycles between the west port and the
allocation stage when nothing stalls. So, for patches n and n+1 taken at edges
a(n) and a(n+1) with no stall in between, an idle close falls between them
exactly when a(n+1) − a(n) is at least IDLE_CLOSE + 1. A stall only shortens
the gap seen at the allocation stage, so an idle close between n and n+1 always
needs a(n+1) − a(n) of at least IDLE_CLOSE + 1.

Configuration changes
^^^^^^^^^^^^^^^^^^^^^

The L2 side keeps its own copy of CONTROL.SHARE, PATCH_LIMIT and IDLE_CLOSE.
A register write reaches that copy within the link time given under
`Configuration link`_. A changed value takes effect at the next wave
boundary: a wave uses, for its whole life, the values held when it was opened.
When no wave is open, the change takes effect at once. The fit test of the
patch that closes a wave uses the values of the wave that it closes, and the
patch is then placed under the new values.

Wave tags
^^^^^^^^^

A wave gets a 4-bit tag when it is opened. Tags are given in order 0, 1, ...,
15, 0, and so on, and the first wave after an L2 reset gets tag 0. A tag is
free again after the last record of its wave has been sent. While all 16 tags
are held (the open wave's included), every patch that reaches the allocation
stage waits there, also one that would fit the open wave, and intake stops
taking patches once its buffer is full. So while 15 closed waves hold their
tags, the open wave takes no further patch until a tag is freed or a flush
closes it. At most 16 waves are therefore between opening and release.

Wave beats
----------

A closed wave is sent on the north port as four beats, numbered 0 to 3 in
``sl_beat``, in that order and without another wave's beat in between. Waves
are sent in the order in which they were closed. Each beat carries eight
lanes: lane i of the wave is in beat i/8, ``sl_data`` bits 32(i mod 8)+31 to
32(i mod 8), and holds the index of the point that took lane i. Lanes at or
above the wave's lane count are sent as zero. ``sl_wave`` and ``sl_lanes`` are
the same on all four beats.

A beat is taken on an edge at which ``sl_valid`` and ``sl_ready`` are both 1.
While ``sl_valid`` is 1 and ``sl_ready`` is 0, the beat and its fields hold.
A wave is *outstanding* from the edge that takes its beat 3 until its wave-done
is taken. A wave-done taken on that same edge counts.

At full rate without sharing, eight patches of four points fill a wave, and a
wave issues every eight cycles. A read-ahead buffer of four beats sits
between the wave buffer and the north port. With it, shader-launch stalls of
up to eight cycles, separated by at least 56 ready cycles, do not lower the
intake rate.

Wave-done and records
---------------------

Shader launch returns ``wd_valid`` with the tag of a finished wave. A wave-done
may come in any cycle, and in any order among the outstanding waves. A
wave-done whose tag is not outstanding is ignored and counts in BAD_DONES.
Wave-dones around an L2 reset are dropped as given under `Resets`_.

Released waves are walked in the order in which they were closed, and their
patches in arrival order. A record is sent for every patch of a wave once that
wave's done has been taken and the previous wave's records have all been sent.
Records are sent at one per cycle, with ``ts_valid`` high in each cycle that
carries a record. ``ts_valid`` has no back-pressure.

==================== ======= ===========================================
bits                 width   field
==================== ======= ===========================================
39 to 0              40      the patch's header, unchanged
43 to 40             4       wave tag
44+5k+4 to 44+5k     5       lane of point k, k = 0 to 3
64+32k+31 to 64+32k  32      index of point k, k = 0 to 3
==================== ======= ===========================================

The lane and index fields of points at or above the patch's count are zero.
For a malformed header the count is taken as four.

Release latency
^^^^^^^^^^^^^^^

For each wave, let edge S be the later of two edges: the edge that takes its
wave-done, and the edge on which the last record of the previous wave in
closing order is driven (``ts_valid`` high after it). The first record of the
wave is driven on edge S+d, with d at most 5. The design gives d = 3 when
release is idle at the done, that is, when the previous wave's last record was
driven at least three edges before it (or there is no previous wave). When the done was taken at least three edges
before the previous wave's last record, d is 1, so released waves follow each
other at one record per cycle. In every other case d is at most 3. The wave's
remaining records follow on
consecutive edges.

A wave tag becomes free on the edge that drives the last record of its wave.

Registers
---------

The configuration registers are reached over the AHB-Lite port on
``cfg_clk``. Addresses are byte addresses. Every access must be a word
(``ahb_hsize`` = 2) at a word-aligned address.

======= ============ ====== ============ ===================================================
offset  name         access reset        fields
======= ============ ====== ============ ===================================================
0x000   ID           RO     0x4257_0001  block identifier
0x004   CONTROL      RW     0x0000_0001  bit 0 SHARE: 1 enables sharing; bits 31 to 1 read 0
0x008   PATCH_LIMIT  RW     32           patches a wave, 1 to 32
0x00C   IDLE_CLOSE   RW     64           idle-close time in L2 cycles, 0 to 4095; 0 disables it
0x010   COMMAND      WO     0            bit 0 FLUSH, bit 1 SNAPSHOT; write 1 to request; reads 0
0x014   STATUS       RO     0            bit 0 SNAPSHOT_BUSY, bit 1 SNAPSHOT_VALID, bit 2 FLUSH_BUSY
0x020   PATCHES      RO     0            patches taken, snapshot
0x024   POINTS       RO     0            points taken (count, or 4 when malformed), snapshot
0x028   LANES        RO     0            new lanes placed, snapshot
0x02C   WAVES        RO     0            waves closed, snapshot
0x030   MALFORMED    RO     0            malformed headers, snapshot
0x034   BAD_DONES    RO     0            wave-dones ignored, snapshot
======= ============ ====== ============ ===================================================

The counters count on the L2 side, wrap at 2^32, and clear on an L2 reset.
They are read through a snapshot: a write of 1 to COMMAND.SNAPSHOT sets
SNAPSHOT_BUSY and clears SNAPSHOT_VALID. When the request reaches the L2 side,
all six counters are copied at one edge and returned. SNAPSHOT_BUSY then falls
and SNAPSHOT_VALID rises, and the counter registers hold the copied values
until the next snapshot completes. PATCHES, POINTS and MALFORMED count a
patch on the same edge, so a snapshot shows all three for the same patches.
The share rate of a workload is 1 − LANES/POINTS.

COMMAND writes are requests. A FLUSH request sets FLUSH_BUSY until it has been
handed to the L2 side, and a second flush requested while FLUSH_BUSY is 1 is
merged with the first. A SNAPSHOT request while SNAPSHOT_BUSY is 1 is merged
with the one in flight. Writing 0 to a COMMAND bit does nothing. While both
clocks run, FLUSH_BUSY and SNAPSHOT_BUSY fall within the link time (62 ns) of
the edge that ends the request's wait state. A STATUS read right behind a
FLUSH or SNAPSHOT write shows the busy bit that the write set, unless the
request was merged.

Transfers
^^^^^^^^^

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
1 at a rising edge of ``cfg_clk`` (the address phase). IDLE and BUSY transfers
get the zero-wait OKAY response. Every taken transfer has exactly one wait
state, in which ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 0. It then ends
in one of two ways:

* OKAY: ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 for one cycle. A read
  returns its data in this cycle. A write takes ``ahb_hwdata`` in the wait state
  and updates the register on the edge that ends the wait state.
* ERROR: ``ahb_hresp`` is 1 for two cycles, with ``ahb_hreadyout`` 0 in the
  first and 1 in the second. The register is unchanged.

A transfer gets ERROR when its size is not a word, its address is not
word-aligned or not in the table, it writes a read-only register (ID, STATUS
or a counter), or it writes PATCH_LIMIT with a value outside 1 to 32 or
IDLE_CLOSE with a value above 4095. Reserved bits of CONTROL and COMMAND are
ignored on write. A read right behind a write to the same register returns
the new value, because the write is done before the read's wait state.

While ``ahb_hresetn`` is 0 the slave ignores every transfer, and from the first
rising edge that samples it at 0 it drives ``ahb_hreadyout`` 1 and ``ahb_hresp``
0. ``ahb_hresetn`` is asserted and
released synchronously to ``cfg_clk``. The first transfer after it rises is
served normally.

Configuration link
^^^^^^^^^^^^^^^^^^

The configuration side sends its register values to the L2 side over a
four-phase request and acknowledge handshake, which runs all the time. Each
round carries SHARE, PATCH_LIMIT, IDLE_CLOSE and one pending FLUSH and
SNAPSHOT request. With ``cfg_clk`` at 4 ns and ``l2_clk`` at 1.111 ns, a
round takes at most 31 ns, so a register write, flush or snapshot request
reaches the L2 side within 62 ns (56 L2 cycles) of the edge that ends its
wait state.

Resets
------

Two resets act separately.

``l2_rst_n`` is the shader engine's L2 reset, which vertex fetch, shader
launch and the tessellator share. It is asserted asynchronously and released
through a two-stage synchronizer, so the L2 logic leaves reset on the second
rising edge of ``l2_clk`` after ``l2_rst_n`` rises. Outside scan mode, any low
pulse on ``l2_rst_n`` that clears the synchronizer resets the whole L2 side.
While the L2 reset is asserted:

* ``vf_ready``, ``sl_valid`` and ``ts_valid`` are 0 from the moment
  ``l2_rst_n`` falls, so no transfer completes,
* every patch, wave and record in flight is dropped, and wave-dones are dropped
  and not counted, also those on the first two rising edges of ``l2_clk``
  after ``l2_rst_n`` rises,
* the counters on the L2 side clear, while the configuration registers keep
  their values and the counter registers keep their last copy, also when the
  reset drops a snapshot,
* a flush or snapshot request in flight to the L2 side is dropped (the
  snapshot ends with SNAPSHOT_VALID 0).

The configuration link keeps running during an L2 reset, but the L2 side does
not act on what it carries. After the synchronizer releases, the L2 side takes
a fresh copy of the configuration and then raises ``vf_ready``. With
``cfg_clk`` running this takes at most 24 L2 cycles. If ``cfg_clk`` is
stopped, the L2 side can still take the round held on the link. Otherwise
``vf_ready`` rises within 24 L2 cycles of the first ``cfg_clk`` edge after the
clock restarts. The copy holds every
register write whose wait state ended at least 31 ns before the synchronizer
released, and a later write follows within the link time. Flush and snapshot
requests carried by the rounds that the L2 side takes during the reset, or by
the first round that it takes after it, are dropped.

``ahb_hresetn`` resets the configuration registers, STATUS and the link's
configuration side. ``cfg_clk`` must run while ``ahb_hresetn`` is low. The L2
side takes the reset values once a rising edge of ``cfg_clk`` has sampled it
low, so after power-up you must give ``cfg_clk`` at least one rising edge with
``ahb_hresetn`` low. While the reset holds on the L2 side, the L2 copy keeps
the registers' reset values, and an L2 reset that ends does not wait for a
configuration round. A pending flush or snapshot is dropped.

In scan mode (``scan_mode`` 1), ``l2_rst_n`` reaches the L2 logic without the
synchronizer, so that test controls the reset, and no wave-done after
``l2_rst_n`` rises is dropped.

Where requests meet
-------------------

============================== ================================================================
meeting                        outcome
============================== ================================================================
two points of a patch on one   the lowest-numbered non-duplicate point owns the bank; the others
slot-table bank                see a table miss and are not written; intake never stalls for it
index-list write and read on   the read goes first; the write waits one cycle in the bank's
one bank                       write register; no port stalls
wave-buffer write and read     the write goes first; the read takes the next free cycle
lane-map write and read on one the read goes first; the write waits one cycle in the bank's
bank                           write register; words are numbered in one running sequence and
                               the lowest bit selects the bank, so consecutive words alternate
wave-done and release          a done taken on the edge that drives the last record of the
                               previous wave counts from that edge (rule of edge S)
wave-done for a tag not        ignored and counted in BAD_DONES, also a second done for one wave
outstanding
flush and patch in one cycle   the wave closes first, the patch opens the next wave
flush and idle close           one close
AHB read right after write to  returns the new value
one register
transfer in the first cycle    served normally (AHB-Lite reset) or not offered (L2 ports are
after a reset ends             not ready until the configuration copy is taken)
============================== ================================================================
