.. ----------------------------------------------------------------------------
.. spec.rst  Specification of the multicast fan-out port
.. ----------------------------------------------------------------------------

============================
Wirksworth-MCP Specification
============================

1. Design
=========

Wirksworth-MCP is one scheduled multicast fan-out port of a dataflow
accelerator, built in the ASAP7 PDK for a core clock of 1,562.5 MHz (640 ps).
It receives one flit stream on its west edge and sends up to six copies of each
flit, one on each of six outbound links on its east edge. A flit is a 512-bit
payload, a 32-bit header and a CRC-32, qualified by a valid bit. The compiler
schedules every slot, so the links have no backpressure. Each link carries up
to one flit per core cycle, which is 800 Gb/s of payload.

The port has two levels. The top level ``mcp_top`` holds the ingress, the
broadcast spine and the APB register block. The partition ``mcp_slice`` is
hardened once and placed six times as ``u_slice0`` to ``u_slice5``, and slice N
drives link N. A slice looks each flit up in its replication table, keeps the
copy in its copy buffer until the copy's release slot, and sends it through its
egress. A copy leaves 14 core cycles plus the entry's release offset after its
flit arrived, the same on all links.

The units are listed below. The cell counts are the plan's estimates, and the
first synthesis replaces them.

======  ==============  ============  =========================================  ===========================  ============
Level   Unit            Instance      Function                                   Macros                       Cells (plan)
======  ==============  ============  =========================================  ===========================  ============
top     ingress         u_ingress     port register, CRC-32 check, slot counter  none                               12,000
top     spine           u_spine       launch register, north and south banks     none                               10,000
top     register block  u_regs        APB slave, crossing, counters, control     none                               10,000
slice   lookup          u_lookup      replication table, release slot            1 x 256x32                          4,000
slice   copy buffer     u_buffer      bank groups, occupancy, header rewrite     12 x 256x128, 3 x 256x64           22,000
slice   egress          u_egress      group mux, CRC regeneration and check      none                                9,000
slice   memory BIST     u_bist        March C- over the slice's 16 macros        none                                3,000
======  ==============  ============  =========================================  ===========================  ============

The port therefore has about 6 x 38,000 + 32,000 = 260,000 cells and 96
macros.

The copy-buffer window W is the design's sizing parameter. It is 256 flits
times the number of bank groups G, and G may be 2, 3 or 4 (W = 512, 768 or
1,024). The design uses G = 3 and W = 768, both held in ``rtl/mcp_pkg.sv``. The
window bounds the release offsets that the port can absorb, not its throughput.
The rules below hold for any G, and their values for G = 3 are given where they
matter.

2. Formats
==========

The header fields are given below. The stream ID is 8 bits because it indexes
the 256-entry table.

==========  ==============  ===================================================
Bits        Field           Handling
==========  ==============  ===================================================
31:24       stream ID       table index, passed unchanged
23:8        destination ID  replaced on each link by the entry's destination ID
7:0         low byte        passed unchanged
==========  ==============  ===================================================

A replication table entry is a 32-bit word with the fields below.

==========  ==============  ===================================================
Bits        Field           Meaning
==========  ==============  ===================================================
31          enable          1 sends a copy of the stream on this link
30:26       reserved        stored as written and read back, no effect
25:16       release offset  0 to 1,023 cycles, dropped from W up (section 6)
15:0        destination ID  written into header bits 23:8 of the copy
==========  ==============  ===================================================

3. CRC-32
=========

3.1 Definition
--------------

The CRC is the Ethernet CRC-32, as computed by zlib: generator polynomial
0x04C11DB7 processed in its reflected form 0xEDB88320, initial value
0xFFFFFFFF and final XOR 0xFFFFFFFF. The message has 544 bits, the header first
and each field least significant bit first (m[i] = header[i] for i below 32,
m[32 + j] = payload[j]). As bytes it is the header in four little-endian bytes
followed by the payload in 64 little-endian bytes, so that::

    crc = zlib.crc32(header.to_bytes(4, "little") + payload.to_bytes(64, "little"))

The CRC fields of the inbound flit, of the stored copy and of the outbound copy
hold this value in bits 31:0. The serial form below is the reference that the
model and the testbench use.

.. code-block:: python

   c = 0xFFFFFFFF
   for b in m:
       c = (c >> 1) ^ (0xEDB88320 if (c ^ b) & 1 else 0)
   crc = c ^ 0xFFFFFFFF

3.2 Parallel form
-----------------

The ingress check and the egress regeneration each take a whole flit in a
cycle. With a zero initial value and no final XOR the CRC is linear, and each
of its bits is the XOR of a fixed subset of the 544 message bits. That linear
part is written Lin(m) below. The initial value and the final XOR add a
constant, CRC(m) = Lin(m) xor CRC(0), where CRC(0) over 544 zero bits is
0x10D76EAD. The CRC is therefore affine and not linear:
CRC(a xor b) = CRC(a) xor CRC(b) xor 0x10D76EAD. The RTL computes
Lin(m) xor 0x10D76EAD.

3.3 Header rewrite
------------------

A slice replaces the destination ID when it stores a copy, and adjusts the
stored CRC so that it stays the CRC of the stored header and payload::

    stored CRC = inbound CRC xor Lin(old header xor new header, zero payload)

The adjustment is the linear part alone. The old and new messages share their
payload, and in CRC(new) xor CRC(old) the constant 0x10D76EAD appears twice and
cancels. The full CRC of the difference would add the constant to each copy,
which would then fail the egress check. Only bits 23:8 of the
difference can be set, so the adjustment is an XOR network of 16 inputs, and it
is zero when the destination ID does not change.

3.4 Worked example
------------------

The example flit belongs to stream 0x2A, with destination ID 0x1234 and low
byte 0x5C (header 0x2A12345C). Byte i of its payload is i, for i = 0 to 63. On
the link in question the stream's entry is 0x8005BEEF (enabled, offset 5,
destination ID 0xBEEF). The values below were computed with ``zlib.crc32`` and
with the serial form of section 3.1, and ``model/crc.py`` gives the same values
in its serial and parallel forms.

==================================================  ==========================
Step                                                Value
==================================================  ==========================
message bytes                                       5C 34 12 2A 00 01 ... 3E 3F
inbound CRC, CRC(old header, payload)               0x3CEF11A3
new header                                          0x2ABEEF5C
header difference                                   0x00ACDB00
adjustment, Lin(difference, zero payload)           0x11EEF8E3
stored CRC, 0x3CEF11A3 xor 0x11EEF8E3               0x2D01E940
CRC(new header, payload), computed afresh           0x2D01E940
full CRC of the difference (wrong adjustment)       0x0139964E
==================================================  ==========================

The copy goes out with header 0x2ABEEF5C and CRC 0x2D01E940. The wrong
adjustment differs from the right one by 0x10D76EAD, which is also the CRC of
544 zero bits in both forms.

4. Pipeline and latency
=======================

Time is counted in core_clk cycles, each ending at a rising edge. A flit in
cycle T is on ``in_*`` during cycle T and is taken by the port register at the
edge that ends it, which is edge 0 of that flit. The stages are listed below by
the edge at which each register loads, with off for the release offset.

============  =====  ==========================================================
Edge          Level  Stage
============  =====  ==========================================================
0             top    port register takes ``in_*``
1             top    spine launch register, ingress CRC partial sums
2             top    spine bank register (north or south), CRC verdict register
3             slice  spine capture, table address
4             slice  table SRAM takes the address, CRC verdict captured
5             slice  table entry registered
6             slice  release slot, bank group, header rewrite, CRC adjustment
7             slice  write and read decisions registered, group write register
8, or 9 late  slice  copy-buffer SRAM write
8 + off       slice  read decision registered
9 + off       slice  copy-buffer SRAM read
10 + off      slice  read data captured beside its bank group
11 + off      slice  AND-OR group mux registered at the egress
12 + off      slice  CRC regeneration partial sums
13 + off      slice  CRC check, outbound register launches ``outN_*``
============  =====  ==========================================================

The latency L = 14 is counted from the cycle in which a flit is on ``in_*`` to
the cycle in which its copy is on ``outN_*``. A flit on ``in_*`` in cycle T has
its copies in cycle T + 14 + off, on all links and whether or not the copy was
written late. Contention does not move a copy, because a copy is sent in its slot
or dropped. The ingress verdict travels one cycle behind its flit on
``spine_crc_error`` and is applied before the write decision, so the CRC check
adds no stage.

5. Slots and the copy buffer
============================

5.1 Slot counter and stamps
---------------------------

The ingress holds a slot counter that counts core cycles modulo W. Let E1 be
the first core_clk rising edge at which the core reset synchronizer samples
``core_rst_n`` high, E2 the next edge, and so on. The synchronizer releases
after E2, the counter holds 0 in the cycle after E2, and it increments at each
edge from E3 on. The stamp s of a flit is the counter's value in the cycle in
which the flit is on ``in_*``, so a flit taken at edge Ek (k of 3 or more) has
stamp (k - 3) mod W. The testbench must release ``core_rst_n`` away from a
core_clk edge, or E1 is not defined.

The spine carries the counter on ``spine_stamp`` in every cycle, whether or not
a flit is valid, and each slice takes its time only from ``spine_stamp``. Below,
edge t is an edge that ends a cycle in which the counter reads t (mod W). A
flit with stamp s has its edge k of section 4 at edge s + k.

5.2 Release slot and bank group
-------------------------------

A copy of a flit with stamp s and offset off is due in release slot
R = (s + off) mod W. Slot R is held in bank group R mod G, so consecutive
slots rotate through the groups. Its row is R div G for G = 2 or 4. For G = 3
the row is R mod 256, which needs no divider and is still one-to-one within a
group, because 3 and 256 are coprime. A bank group holds four 256x128
macros for the payload (payload bits 128q + 127 to 128q in macro q) and one
256x64 macro for the header (bits 31:0) and the stored CRC (bits 63:32).

5.3 Write and read edges
------------------------

Slot X is read at edge X + 9 if it then holds a copy that was written at an
earlier edge. A copy is normally written at edge s + 8. The slot read at that
edge is s - 1, in group (s - 1) mod G, which is the copy's group when
(off + 1) mod G = 0 (off = 2, 5, 8 and so on for G = 3). Such a copy is written
late, at edge s + 9, when slot s - 1 really is read at edge s + 8. If slot s - 1
holds no copy by then, the normal write stands. At edge s + 9 the read has moved
on to group s mod G, so a write and a read do not meet in one bank group.

Each bank group has a write register. The late write of flit s and the
normal write of flit s + 1 both take place at edge s + 9 when they go to
different groups. When they go to the same group, which happens when the second
flit's offset off2 has (off2 + 2) mod G = 0 (offset 2 mod 3 followed by offset
1 mod 3 for G = 3), the copy of flit s + 1 is dropped as a bank collision. Only
a copy that is written takes its group's write register, so a flit that is
dropped or has no copy causes no bank collision.

Under these rules each copy is read off + 9 edges after its stamp edge, which
gives the latency of section 4. For off = W - 1 the slot's read edge coincides
with the normal write edge, so the copy waits one whole lap, as its offset
requires. Any fixed offset sustains one copy per cycle.

5.4 Occupancy
-------------

The copy buffer holds one occupancy bit for each of its W slots, in
flip-flops. A write sets the bit of its slot at its write edge, and the read
clears it at the read edge. A new copy for slot R is dropped as a slot
collision, and the copy already waiting is kept, in either of these cases:

- at the new copy's write edge slot R holds a copy that is not read at or
  before that edge
- another copy's write to slot R has been decided and has not yet taken place

A slot that is read at the same edge as the new write counts as free. A copy
one lap earlier is therefore read at or before the write of the next copy for
its slot, for every offset below W, so offsets W - 3, W - 2 and W - 1 behind
such copies lose nothing. A copy at offset 0 is read in the cycle after its
write, and the read decision, made one edge ahead, counts the decided write as
a stored copy.

5.5 Egress
----------

The egress regenerates the CRC over the stored header and payload and compares
it with the stored CRC. On a match the copy goes out with the regenerated CRC.
On a mismatch the copy is still sent in its slot, with the bitwise inverse of
the regenerated CRC so that the receiver discards it, and an egress CRC
mismatch is counted. The outbound header is the stored header, {stream ID,
entry destination ID, low byte}. Because a flit with a bad CRC is not
written, a mismatch comes only from error injection (section 9) or from a
fault in the copy buffer.

6. Schedule violations
======================

The schedule must hold at most one copy for each link slot and must not put two
writes into one bank group in one cycle. The port drops and counts what breaks
it. A dropped copy counts one event, the first that applies in the order of the
table below.

==========  ========================================  ==============================  =================================
Precedence  Case                                      Outcome                         Counter
==========  ========================================  ==============================  =================================
1           inbound CRC differs from the CRC of the   no copy on any link             INGRESS_CRC_ERRORS, once for the
            inbound header and payload                                                flit, no slice event
2           entry disabled                            no copy                         none
3           release offset of W or more               copy dropped                    offset out of range
4           slot collision (section 5.4)              new copy dropped, waiting copy  slot collision
                                                      kept
5           bank collision (section 5.3)              later copy dropped              bank collision
none        stored and regenerated CRC differ         copy sent, CRC inverted         egress CRC mismatch
==========  ========================================  ==============================  =================================

The counters and their addresses are given in Wirksworth-MCP Interface,
section 5. An offset of W or more can come only from an entry that was not
written over APB, because APB refuses such an offset.

7. Table access
===============

The replication table has one port. The lookup uses it in each cycle in which
the slice captures a valid flit from the spine, whatever the flit's CRC or
entry turns out to be. A table read or write from APB is posted into the
slice's request register, and the slice performs it in the first cycle in which
its spine capture holds no valid flit and its BIST is not running. Until then
the request is pending, and the slice's bit in TBL_STATUS reads 1. A request
therefore stays pending for as long as traffic fills every slot or BIST runs.
A read result is held in the slice's TBL_RDATA register, which is updated no
later than the cycle in which the pending bit falls.

The table is cleared by neither reset, and its contents are unknown at
power-up. TRAFFIC_EN resets to 0 so that no flit is looked up before software
has written the table.

8. Memory BIST
==============

Each slice has a BIST engine that runs March C- on its 16 macros, with the
elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) and
with all-zero and all-one data words. It tests the five macros of a bank group
together, one group after another, and then the table. A macro is accessed in
at most two cycles of three, so that no macro draws more than it does at peak.
A run takes about 4 x 10 x 256 x 1.5 = 15,360 core cycles (estimate).

A start clears TRAFFIC_EN, and a start for a slice whose BIST is busy is
ignored. While the BIST of a slice runs, the slice ignores the spine and makes
no copies and no events, and its table requests stay pending. BIST clears all
occupancy bits when it starts and again when it ends, so no copy that was
waiting at the start is ever sent. Copies read before the start are still sent.
A flit that reached the slice before the start but was not yet written gets no
copy, and whether its drop event is counted is left open. Done and fail are
sticky until the next start or a core reset, and fail is set by any read that
differs from the expected word. BIST leaves zeros in all its macros, so all
entries are disabled afterwards and the table must be reloaded.

9. Error injection
==================

A write to ERR_INJECT arms a one-shot flag in each selected slice. The next
copy written in that slice is stored with payload bit 0 inverted, after the CRC
adjustment, so its stored CRC no longer matches. The egress sends that copy in
its slot with payload bit 0 inverted and the CRC inverted, and counts an egress
CRC mismatch. A dropped copy leaves the flag armed, and arming an armed flag
changes nothing, so one copy is corrupted. A core reset clears the flag and an
APB reset does not.

10. Resets
==========

10.1 Effect of each reset
-------------------------

Each clock domain has its own active-low reset port, ``core_rst_n`` and
``apb_rst_n``. Each is asserted asynchronously and released through a two-flop
synchronizer in its domain. All other flip-flops use the synchronized
reset synchronously, or no reset. The top registers the core reset once more in
the spine bank on its way to each slice, so a slice enters and leaves reset one
core cycle after the top. The crossing between the domains is reset in both
halves by either reset, because a toggle handshake that is reset on one side
only replays or invents a command. For that, each domain synchronizes the other
domain's reset port through two flip-flops.

The state that each reset clears or keeps is given below.

==========================================================  =================  =================
State                                                       ``core_rst_n``     ``apb_rst_n``
==========================================================  =================  =================
APB slave, APB half of the crossing                         reset              reset
core half of the crossing                                   reset              reset
TRAFFIC_EN                                                  cleared            cleared
slot counter, ingress, spine, slice pipelines, occupancy    reset              kept, running
TBL_SELECT, TBL_RDATA, pending table requests               reset              kept
BIST busy, done and fail, a running BIST                    reset, abandoned   kept, running
error injection flags                                       cleared            kept
counters                                                    cleared            kept
replication tables, copy-buffer contents                    kept               kept
==========================================================  =================  =================

A core reset alone ends the traffic in the port. The copies waiting in the
buffer are lost with their occupancy bits, and the inbound port takes no flit
until TRAFFIC_EN is written again. While the APB side sees the core in reset it
ends each access to core-domain registers with PSLVERR. A BIST that a core
reset abandons leaves the macros partly written, so the tables must be
reloaded.

An APB reset alone leaves the core running. The copies already in the port are
still sent, the counters keep counting, and a running BIST goes on. Because
TRAFFIC_EN is cleared, the port stops taking new flits a few core cycles after
``apb_rst_n`` falls. When both resets are asserted, each is held for its
minimum length, and they may be released in either order. The port then starts
as from power-up, except that the tables and the copy buffer keep their
contents. Wirksworth-MCP Interface, section 8, gives what is seen at the ports
during and after each reset.

10.2 Minimum reset length
-------------------------

Each reset must be held low for at least 4 apb_clk periods (40 ns), while both
clocks run. The minimum comes from the other domain's synchronizer. Both halves
of the crossing must see the reset, and the half that was reset first must
still be in reset when the other half's reset values reach it.

For ``core_rst_n`` the core half of the crossing is reset at the first core
edge, and the APB side learns of the reset through two apb_clk flip-flops. The
first apb_clk edge can come up to one period after the fall, and it can be lost
to metastability, so a clean sample can take two periods. The second flop adds
a third period, and the APB half is reset at the fourth edge, when its request
toggle returns to 0. The core half must still be in reset then, so
``core_rst_n`` is held for 4 apb_clk periods. After the release the core half
stays in reset for two more core cycles, which covers its two-flop
synchronizer of the request toggle.

For ``apb_rst_n`` the core side's synchronizer needs only about two core_clk
periods, and the APB side's reset synchronizer holds the APB half for two apb_clk
edges after the release, which covers the acknowledge synchronizer. The same
40 ns is used for both resets so that system reset logic and the testbench work
from one figure.

11. Modes
=========

The design has two modes, which are also the sign-off mode names. The clock
periods in each mode are given in Wirksworth-MCP Interface, section 3.

=====  =========  =============================================================
Mode   scan_en    Use
=====  =========  =============================================================
func   0          normal operation, all timing targets
shift  1          scan shift at 100 MHz on both clocks
=====  =========  =============================================================

12. Floorplan and clocking
==========================

12.1 Timing targets
-------------------

The timing targets are given below. The macros' Liberty views are typical only,
so each arc on them carries an extra 10% derate, and their figures below are
estimates.

=======================================  ======================================
Item                                     Target
=======================================  ======================================
setup corner                             SS, 0.63 V, 100 C
on-chip variation                        5% early and late on cells and nets
setup uncertainty                        3% of the period (19.2 ps on core_clk)
hold uncertainty                         8 ps
macro read access                        218 ps, 240 ps with the derate
macro setup and hold                     50 ps, 55 ps with the derate
SLVT cells                               at most 25% of the cells
signal layers                            M1 to M6 in a slice, M1 to M7 at the top
power-only layers                        M8 and M9
=======================================  ======================================

12.2 Slice outline
------------------

A slice holds 12 macros of 16.72 x 84.0 um, 3 of 16.72 x 42.0 um and one of
8.36 x 42.0 um, which is 19,312 um2. Its pipeline needs about 8,400 flip-flops
(the flit in stages 3 to 7, three group write registers and three read capture
registers of 576 bits, the egress stages and 768 occupancy bits). With the rest
of its 38,000 cells that gives about 5,700 um2 of synthesized cells. Scan, the
clock tree and repair add 8 to 24%, so the routed cell area is planned at about
7,000 um2, the upper end of that range. The 63% utilization counts cells, taps
and macros over the slice core, so the core is
(19,312 + 7,000) / 0.63 = 41,800 um2.

The 84 um payload macros fit in one row only. The macro row and a logic strip
of about 35 um below it make the slice about 121 um high, and the area then
gives a width of about 344 um (344 x 121 um, 41,624 um2, 63.2%). The row fits
that width. Three bank groups of four payload macros, each group with two 10 um
pin channels, take 3 x (4 x 16.72 + 2 x 10) = 261 um. The header and table
macros stacked in two pairs with one channel take 43 um. That leaves about
40 um for the spine capture at the west end and the egress at the east end.
These are the plan's figures, and they are corrected from the first routed
slice.

12.3 Die, strips and channels
-----------------------------

Six slices in one column, slice 0 at the south and slice 5 at the north, all
placed R0, with 10 um channels between them, are 6 x 121 + 5 x 10 = 776 um
high. The die is 780 um high, and an outline of about 1:1.8 makes it 433 um
wide (433 x 780 um, planned). That leaves a west strip of 433 - 344 - 5 = 84 um
for the top logic and an east strip of 5 um for the buffers of the 3,462
outbound ports (6 x 577). The ingress sits in the west strip at mid-height
next to the inbound pins, the register block and the APB pins at the north end
of the strip, and the scan pins at the south end. At the slice's 0.15 um2 per
cell the top's 32,000 cells take about 4,800 um2, under a tenth of the strip,
whose size is set by the outline and the spine's routing rather than by cells.

12.4 Spine and slice port budgets
---------------------------------

The spine has two register hops. The launch register in the ingress drives a
north bank beside slice 4 and a south bank beside slice 1, and each bank drives
its three slices. The slice pitch is 131 um (121 um and a 10 um channel), so the
centre of slice k lies 62.5 + 131k um from the south edge and the die centre
at 390 um. The hop from
the launch register to either bank is about 197 um, which leaves margin at
640 ps on M5 and M7. From a bank to the farthest spine pin of its outer slice
is one slice pitch, up to half a slice height along the west edge and the run
across the strip, about 250 um in all.

The slice port budgets follow from these hops and from the east strip. They are
listed below.

================  ============  ===============================================
Ports             Budget        Derivation
================  ============  ===============================================
``spine_*`` in    380 ps        bank clock-to-output and up to 250 um of
                                buffered wire, leaving 260 ps in the slice
``cfg_*``,        320 ps        registered at the bank and the slice, pins
``core_rst_n``,                 facing the bank, period split evenly
``scan_in`` in
``cfg_*``,        320 ps        as above, in the other direction
``ev_*``,
``scan_out`` out
``out_*`` out     360 ps        the outbound ports' 320 ps (Interface,
                                section 1) and about 40 ps across the east strip
all, hold         0 ps          input and output minimum delay
================  ============  ===============================================

12.5 Clocking
-------------

``core_clk`` enters at the centre of the west edge and ``apb_clk`` at its north
end. The two clocks are asynchronous, and the register block's crossing is the
only path between them. The top's tree drives the ingress, the spine and the
clock pin of each slice, and each slice has its own tree. Because the latency is
fixed and equal on all links, the near slices gain nothing from being near.
Inside a slice, the macros of each bank group are clocked ahead of their
interface flip-flops, so that the hold at the 576 write-data pins of a group is
met without hold buffers. The clock tree scripts state that skew.

The macros' signal pins lie on M4 along the macro's west edge. The macros are
placed R0 or MY only, so that their pins face a pin channel and are reached
along M4's preferred direction. The write and the AND-OR read buses run east in
the logic strip and on M6 over the macros, the only horizontal layer left above
the macros' M1 to M4 obstructions. The grid's M6 straps compete with these
buses for tracks, so the strap pitch is set from the track count.

13. Power grid and IR drop
==========================

The slice grid has M1 followpins, M5 vertical straps that also reach the
macros' M4 supply pins, and M6 horizontal straps that are the slice's supply
pins. The top grid has M7 vertical straps that land on the slices' M6 straps,
M8 horizontal straps and M9 vertical straps. The package bumps form a 50 um
array over the whole outline, and the bump columns alternate between VDD and
VSS, so each M9 strap runs under one column and carries one net. A 433 um die
holds nine columns. With the array centred, the outer columns lie about 16 um
inside the east and west edges, so one rail has a column by each edge and the
other has its outer columns about 66 um inside them. Each bump is a feed point
on an M9 strap as wide as its landing pad (16 um, planned), so that the feed is
the pad and not a point.

The static drop limit is 3% per rail at 1.25 times peak power. Static drop is
linear in current, so that equals 2.4% at peak, and the IR checks run at peak.
The slice and top drops add, and the 2.4% is shared out as below. The top
carries the whole die's current from the bumps, so it gets the larger share.

=======  ================  ================
Level    Limit at peak     At 0.63 V
=======  ================  ================
slice    0.6%              3.8 mV
top      1.8%              11.3 mV
total    2.4%              15.1 mV
=======  ================  ================

Peak is every stream sent to all six links with random payload, which is the
testbench run ``+test=peak_workload``. At peak each slice writes one bank group
and reads another in each cycle, so each payload macro is accessed in two
cycles of three. The IR analysis uses 3.0 mW for each accessed 256x128 macro,
1.0 mW for each accessed 256x64 or 256x32 and 0.1 mW for an idle macro. That
gives about 27.5 mW of SRAM power in a slice at peak, and 165 mW for the six
(estimate). The die's peak power is estimated at 420 to 530 mW, or 1.2 to
1.6 W/mm2 over its 0.338 mm2. The macros' Liberty views give other figures
(1.345 pJ for each clock edge and 0.129 mW of leakage), and the first IR run
records which figures it used.

14. Test
========

Every flip-flop is a scan flip-flop except the reset and crossing
synchronizers. Each slice has S chains and the top T chains of its own, so the
top has 6S + T chains at its ports, with chain j of slice k on bit kS + j and
the top's chains on bits 6S to 6S + T - 1. The RTL ties the scan outputs to 0,
and the chains are stitched in the flow. Where a top chain joins the two clock
domains, a lockup latch sits at the joint. Clock gates are ASAP7 ICG cells
behind a wrapper, with the test enable tied to ``scan_en``. All chains must be
within 5% of each other in length.

S and T are set from the first synthesis's flip-flop counts. The package holds
the planned values S = 10 and T = 4 (64 chains). With the plan's estimates of
about 8,400 flip-flops in a slice and 5,300 at the top, these give chains of
about 840 and 1,325, which are far from balanced. T = 6 would give about 883,
so T is expected to grow once synthesis gives the counts.

Memory BIST (section 8) covers all 96 macros. It is started and read over APB,
and it is proven by simulation on the final netlists, once clean and once with a
stuck bit planted in one memory model, which must make it report a fail.
