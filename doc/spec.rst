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

The units are listed below with the cell counts that the plan estimated for
them.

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

The plan therefore put the port at about 6 x 38,000 + 32,000 = 260,000 cells
and 96 macros. The sizes that synthesis and the layout give are listed below.
Cells are counted without macros, taps and fillers.

=========================  =======  =========  =======  ============================================
Figure                     Slice    Top's own  Port     Run
=========================  =======  =========  =======  ============================================
macros                     16       none       96       RTL at G = 3
flip-flops, synthesized    9,513    4,103      61,181   ``make slice-synth`` at abbd4b2,
                                                        ``make top-synth`` at f1aafd5
                                                        (``synth_counts.txt``)
cells, synthesized         29,176   14,638     189,694  as above
cells, routed              38,929   30,389     263,963  ``make slice-final`` at 1f8bc4f
                                                        (``final_summary.txt``), ``make top-final``
                                                        at 76fc3cd (``top_final_summary.txt``)
=========================  =======  =========  =======  ============================================

The first synthesis gave about 27,800 cells and 9,241 flip-flops a slice
(commit 7c7f154), and 14,669 cells and 4,103 flip-flops at the top (commit
c37a25d). The slice's timing fixes of commits 81795b8 to abbd4b2 brought the
slice to the figures of the table, mainly with registered reset copies, early
write register loads, registered BIST commands and eight CRC partial sums. The
routed slice of the table was built from the RTL before those fixes. The top's RTL has not changed since its
synthesis but for a CRC function of equal logic (commit dd5fdda).

The copy-buffer window W is the design's sizing parameter. It is 256 flits
times the number of bank groups G, and G may be 2, 3 or 4 (W = 512, 768 or
1,024). The design uses G = 3 and W = 768, both held in ``rtl/mcp_pkg.sv``. The
window bounds the release offsets that the port can absorb, not its throughput.
The rules below hold for any G, and their values for G = 3 are given where they
matter. Every run of the top-level testbench passes at G = 2, 3 and 4 from RTL,
each with the reference model's directed cases for its G, and the runs fail on
planted faults in the row arithmetic that only G = 2 and 4 use (``make
groups-bench``).

G stays at 3 after synthesis, because only G = 3 gives the 96 macros exactly
(G = 2 gives 66 and G = 4 gives 126). At G = 3 the port has about 190,000 cells
as synthesized, 27% short of the planned 260,000, and about 264,000 once scan,
the clock trees, buffering and repair are placed and routed. The planned size
is corrected to these figures. No logic was added to reach the planned count,
and no function was removed to save cells.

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
6             slice  release slot, bank group, header rewrite, CRC adjustment,
                     CRC verdict applied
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
``spine_crc_error`` and is applied at edge 6, ahead of the write decision, so
the CRC check adds no stage.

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
1 mod 3 for G = 3), the copy of flit s + 1 is dropped as a bank collision. When
the two copies are also due in the same slot, the drop counts as a slot
collision instead, by the precedence of section 6. Only a copy that is written
takes its group's write register, so a flit that is dropped or has no copy
causes no bank collision.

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
written over APB, because APB refuses such an offset. At G = 4 (W = 1,024)
the 10-bit offset field holds no such offset, so case 3 cannot occur.

7. Table access
===============

The replication table has one port. The lookup uses it in each cycle in which
the slice captures a valid flit from the spine, whatever the flit's CRC or
entry turns out to be. A table read or write from APB is posted into the
slice's request register, and the slice performs it in the first cycle that
ends at an edge at which the slice captures no valid flit (a flit on ``in_*`` in
cycle T is captured at edge T + 3) and in which its BIST is not running. A
request and a lookup therefore never share an SRAM edge. Until then
the request is pending, and the slice's bit in TBL_STATUS reads 1. A request
therefore stays pending for as long as traffic fills every slot or BIST runs.

A request that takes the table in the cycle ending at edge i reaches the SRAM
at edge i + 1. At edge i + 3 the slice loads a read result into
``cfg_tbl_rdata`` and drops ``cfg_tbl_pending``, both at the same edge. The
earliest such cycle is the one after the slice samples ``cfg_tbl_req``, so a
request is pending for at least four core cycles at the slice.
``cfg_tbl_rdata`` resets to 0 and holds the last read result until the next
read.

The table is cleared by neither reset, and its contents are unknown at
power-up. TRAFFIC_EN resets to 0 so that no flit is looked up before software
has written the table.

8. Memory BIST
==============

Each slice has a BIST engine that runs March C- on its 16 macros, with the
elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) and
with all-zero and all-one data words. It tests the five macros of a bank group
together, one group after another, and then the table. A run holds busy for
3,840 x (G + 1) + 7 core cycles, which is 15,367 cycles (9.83 us) at G = 3,
11,527 at G = 2 and 19,207 at G = 4.

Each macro takes one whole March C- pass, 2,560 accesses in the order of the
elements (ten for each of its 256 words), and the last access of the pass is
the read of word 255 in up(r0). No functional access reaches a macro between
the first and the last access of its pass. Within any three consecutive core
cycles from the start edge to the end of the run, a macro is accessed in at
most two, the functional accesses decided before the start included, so that
no macro draws more than it does at peak (finding 8 of Wirksworth-MCP Design
Review). The testbench's macro models log every access in the runs
``+test=bist`` and ``+test=bist_fault`` and fail a pass that leaves out,
repeats or reorders an access, or a third access in three cycles.

The course of a run is given below for a start that the slice samples on
``cfg_bist_start`` at edge b, at G = 3.

============  ===============================================================
Edge          Event
============  ===============================================================
b             start taken, busy rises, done and fail are cleared
b + 1         first write and read decisions that see busy
b + 2         occupancy cleared, and held clear from here on
b + 5         first macro access
b + 15,363    last macro access, the table's read of word 255
b + 15,366    last read verdict reaches fail
b + 15,367    busy falls and done rises
b + 15,368    last edge at which occupancy is cleared
============  ===============================================================

Decisions registered at edge b or earlier stand. A copy whose read is decided
by then is read by edge b + 1 and sent. A copy whose write is decided by then is
written, late writes included, but its slot is cleared and it is never read.
From edge b + 1 the slice takes no flit from the spine, decides no write or
read and counts no drop event, so a flit that reached the slice before the
start but was not yet decided gets no copy and no event. Table requests stay
pending until busy falls. A start is ignored by a slice whose BUSY the register
block still sees, which lasts until one core edge after the edge at which busy
falls (Wirksworth-MCP Interface, section 6). A start clears TRAFFIC_EN.

Done and fail are sticky until the next start or a core reset. Fail is set by
any read that differs from the expected word. BIST leaves zeros in all its
macros, so all entries are disabled afterwards and the table must be reloaded.

9. Error injection
==================

A write to ERR_INJECT arms a one-shot flag in each selected slice. The flag is
taken by the next copy that passes every drop check, at its write decision
(edge 7). That copy is stored with payload bit 0 inverted, after the CRC
adjustment, so its stored CRC no longer matches. The egress sends it in its
slot with payload bit 0 inverted and the CRC inverted, and counts an egress
CRC mismatch when it sends it. A dropped copy leaves the flag armed, and arming
an armed flag changes nothing. An arming pulse that reaches the slice in the
cycle in which the flag is taken arms it again, so a second copy is corrupted.
A core reset clears the flag, and neither an APB reset nor a BIST start does.

10. Resets
==========

10.1 Effect of each reset
-------------------------

Each clock domain has its own active-low reset port, ``core_rst_n`` and
``apb_rst_n``. Each is asserted asynchronously and released through a two-flop
synchronizer in its domain. All other flip-flops use the synchronized
reset synchronously, or no reset. The top registers the core reset once more in
the spine bank on its way to each slice. The slice registers it twice more,
once behind its port and once beside each unit, so that no reset path crosses
the slice in one cycle. A slice therefore enters and leaves reset two core
cycles after its own ``core_rst_n`` and three after the top's synchronizer,
and the spine banks one cycle after the synchronizer. The crossing between the
domains is reset in both halves by either reset, because a toggle handshake
that is reset on one side only replays or invents a command. For that, each domain synchronizes the other
domain's reset port through two flip-flops.

The state that each reset clears or keeps is given below.

==========================================================  =================  =================
State                                                       ``core_rst_n``     ``apb_rst_n``
==========================================================  =================  =================
APB slave, APB half of the crossing                         reset              reset
core half of the crossing                                   reset              reset
TRAFFIC_EN                                                  cleared            cleared
slot counter, ingress, spine, slice pipelines, occupancy    reset              kept, running
TBL_SELECT, TBL_RDATA, pending bits of table requests        reset              kept
BIST busy, done and fail, a running BIST                    reset, abandoned   kept, running
error injection flags                                       cleared            kept
counters                                                    cleared            kept
replication tables, copy-buffer contents                    kept               kept
==========================================================  =================  =================

A core reset alone ends the traffic in the port. The copies waiting in the
buffer are lost with their occupancy bits, and the inbound port takes no flit
until TRAFFIC_EN is written again. A table request that is pending in a slice
when ``core_rst_n`` falls is still performed: the slice's lookup sees no flit
from F2 on (section 10.3) and carries it out at F4, the edge that
resets the slice. A request held back by a running BIST is discarded with the
run. While the APB side sees the core in reset it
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

10.3 Spine at reset entry
-------------------------

Let F1 be the first core_clk rising edge after ``core_rst_n`` falls, F2 the
next, and so on. The synchronizer's output falls with the port, so the spine's
launch register, which takes the synchronized reset, is reset at F1. Each spine
bank resets its own flip-flops from the synchronized reset registered once
more, so they are reset at F2. ``spine_valid`` must therefore be 0 at the spine
inputs of every slice from F2 until the reset ends. The same holds for the table
requests, BIST starts and arming pulses that the banks pass to the slices, and
for the BIST flags, pending flags and events that they pass to the register
block. A slice can still see one valid flit, in the cycle between F1 and F2. It
captures that flit at F2 and makes no copy of it, because its units are reset
at F4.

The top-level testbench sees only the top's ports, so it does not check this
rule, and a bank that passed its inputs through the reset would not show at
the ports with a reset of the minimum length, because the register block stays
in reset until the slices are quiet. At slice level the slice's spine inputs are
driven by the same top RTL. What the slice itself must do at reset entry is the
rule on ``outN_valid`` in Wirksworth-MCP Interface, section 8, which the runs
``+test=reset_core`` and ``+test=reset_both`` check on every link.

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
8.36 x 42.0 um, which is 19,312 um2. The 84 um payload macros fit in one row
only, along the north edge of the core, and the row sets the width. A 10 um
channel on the west, 14 macro columns of 16.72 um, six 10 um pin channels and
seven 1 um gaps between the backs of macros make 311.08 um, and the egress
east of the row takes 27.93 um, so the core is 339.012 um wide (6,278 sites).
The table and the header macro of bank group 0 are stacked in the westmost
column, and the header macros of groups 1 and 2 in the column between those
groups, with 0.096 um (two M4 pitches) between the two macros of a column.

The height follows from the area. The first synthesis gave 4,449 um2 of cells,
the scan swap adds 673 um2 and the taps 194 um2, and the clock tree and repair
were planned to add 8 to 24%, which gives about 6,100 um2 routed. With the
macros, 63% utilization then needs 40,340 um2, which at the row's width is
119.07 um (441 rows). That holds the 84 um macro row and a logic strip of
about 35 um. The die adds 1.08 um on every side, so the slice is
341.172 x 121.23 um.

The routed slice uses 63.4% of its 40,366 um2 core (``make slice-final`` at
commit 1f8bc4f, ``final_summary.txt``), so its cells and taps take about
6,300 um2, 41% more than synthesis gave. At exactly 63% the core would be
40,620 um2, three rows more, so the outline stands. The plan's figures and the
built ones are compared below.

==============================  ==================  ===================  ============================
Item                            Plan                Built                Source
==============================  ==================  ===================  ============================
slice core                      344 x 121 um        339.012 x 119.07 um  slice flow settings
slice die                       not planned         341.172 x 121.23 um  slice flow settings
routed cells and taps           7,000 um2           about 6,300 um2      routed slice, 1f8bc4f
slice utilization, routed       63%                 63.4%                routed slice, 1f8bc4f
top die                         433 x 780 um        436.05 x 786.51 um   ``make top-check`` at
                                                                         76fc3cd
channels between slices         10 um               8.37 um              as above
west strip                      84 um               88.8 um              as above
east strip                      5 um                5.02 um              as above
==============================  ==================  ===================  ============================

The routed slice predates the timing fixes of section 1, which add about
210 um2 of synthesized cells. With those fixes the slice has been taken only
through global routing, where it also uses 63.4% (``make slice-grt`` at commit
abbd4b2, ``grt_summary.txt``).

12.3 Die, strips and channels
-----------------------------

Six slices stand in one column on the east edge, slice 0 at the south and
slice 5 at the north, all placed R0. They stand on steps of 1.728 um in x and
8.64 um in y, the least common multiples of the site, row and M3 to M7 track
pitches, so that the top's rows and tracks run on through each slice. The
slice pitch is the first step that leaves at least 4 um between slices, which
is 129.6 um and leaves 8.37 um channels. With 8.64 um below the column and
above it, the die is 8.64 + 5 x 129.6 + 121.23 + 8.64 = 786.51 um high.

A 1:1.8 outline of that height is 436.95 um wide. Less the 5 um east strip
and the slice, and rounded down to the x step, the column stands at
x = 89.856 um, and the die is 436.05 um wide (1:1.80). That leaves a west strip
of 88.8 um inside the core for the top logic and an east strip of 5.02 um for
the buffers of the 3,462 outbound ports (6 x 577). The ingress and the spine's
launch register sit in the west strip at mid-height next to the inbound pins,
the register block and the APB pins at the north end of the strip, and the
scan pins at the south end. The top's routed cells take 4,054 um2
(``top_final_summary.txt`` at commit 76fc3cd), about 6% of the strip, whose
size is set by the outline and the spine's routing rather than by cells.

12.4 Spine and slice port budgets
---------------------------------

The spine has two register hops. The launch register drives a north bank
beside slice 4 and a south bank beside slice 1, and each bank drives its three
slices. The centre of slice k lies 69.3 + 129.6k um from the south edge and
the die centre at 393.3 um, so the hop from the launch register to either bank
is about 195 um, which leaves margin at 640 ps on M5 and M7. From a bank to the
farthest spine pin of its outer slice is one slice pitch, up to half a slice
height along the west edge and the run across the strip, about 250 um in all.

The slice is closed against the port budgets of Wirksworth-MCP Interface,
section 3.3, each counted from the slice's reference register, the register
nearest the mean clock arrival of the slice's own registers. The plan set
them from the hops above and the east strip, and the flat timing of the
routed top moved the spine and configuration inputs to 400 ps and 370 ps and
the outbound ports to 420 ps.

The top closes on timing views of the slice that hold each port to its
budget. The view that the layout tool writes gives an input the setup and
hold requirement of the slice's own paths behind it, and an output its real
clock-to-output delay, so the top could use slack that lies behind a slice
pin. In the views that the top's flow and the top's sign-off read, each
input's setup and hold tables, and each configuration and event output's
early and late delays, are moved by that port's own slack at the corner,
clipped at zero (``scripts/budget_view.py``). The slice's views list those
slacks beside each Liberty file. The outbound pins feed only the port buffers
of the east strip, so they keep their real delays, and the outbound link is
held to the port's own budgets from the clock of its port registers
(section 12.5).

Flat timing of the routed port checks the split at both corners (``make
top-flat``). For every slice pin, the slack of the whole path through the pin
less the slice's own slack at that port is what the top leaves of the
budget, and the check fails where that is negative. Both slacks credit the
part of the clock tree that the launching and capturing registers share, as
sign-off does. An earlier form of the check took the late arrival at a pin
less the mean clock latency of the slice's registers. That counts the OCV of
the top's shared tree against the top, about 40 ps at the slow corner, and on
the layouts of 025ad63 it read the spine 10.7 ps over its budget at
``u_slice0/spine_crc[17]``, where the top delivered it 26.6 ps inside. On the
same layouts the only budgets that the top did overrun were those of the
configuration and event outputs: 14.5 ps of setup at
``u_slice0/ev_bank_collision`` and 16.8 ps of hold at the slow corner at
``u_slice4/cfg_tbl_rdata[19]``, both covered by the slice's own slack. Closed
on the budget views, the top mends both itself.

The worst pin of each group over the six slices is listed below (``make
top-flat`` on the layouts of commit c02a1ff). A margin is what the top leaves
of the budget, and the arrival is the budget less that margin, or plus it for
a minimum.

=====================  ======  =======  ============  ========  ===========================
Slice ports            Corner  Budget   Top's figure  Margin    Worst pin
=====================  ======  =======  ============  ========  ===========================
``spine_*`` latest     slow    400 ps   393.6 ps      6.4 ps    ``u_slice5/spine_payload[423]``
``spine_*`` earliest   fast    0 ps     26.7 ps       26.7 ps   ``u_slice1/spine_payload[417]``
``cfg_*`` in latest    slow    370 ps   354.0 ps      16.0 ps   ``u_slice3/cfg_tbl_wdata[24]``
``cfg_*`` in earliest  fast    0 ps     40.6 ps       40.6 ps   ``u_slice1/cfg_tbl_wdata[24]``
``core_rst_n`` latest  slow    370 ps   323.7 ps      46.3 ps   ``u_slice3/core_rst_n``
``cfg_*`` out, max     slow    320 ps   287.3 ps      32.7 ps   ``u_slice0/cfg_bist_busy``
``cfg_*`` out, min     slow    0 ps     2.2 ps        2.2 ps    ``u_slice5/cfg_tbl_rdata[5]``
``ev_*``, max          slow    320 ps   274.9 ps      45.1 ps   ``u_slice0/ev_slot_collision``
``ev_*``, min          fast    0 ps     26.4 ps       26.4 ps   ``u_slice1/ev_offset_range``
=====================  ======  =======  ============  ========  ===========================

The other side of each group has more margin at the other corner. The slice's
own slacks are taken with an ideal edge at its inputs, as in its views, so an
input's setup margin is a little pessimistic and its hold margin a little
optimistic, by the difference that the top's driver makes inside the slice.
The top's sign-off, which reads the budget views with that driver, is the
check of record.

12.5 Clocking
-------------

``core_clk`` enters on the west edge just south of the inbound pins, and
``apb_clk`` near its north end just south of the APB pins. The two clocks are
asynchronous, and the register block's crossing is the only path between them.
The top's tree drives the ingress, the spine and the clock pin of each slice,
and each slice has its own tree. Each slice's clock pin is driven through a
buffer of its own beyond those that the tree builder places, because the
outbound nets take no repair cells and missed hold at the fast corner without
it (commit f1aafd5). On the layouts of 025ad63 routing left the six clock pins
45 ps apart at the slow corner, and a slice clocked late misses setup on its
outbound ports while one clocked early leaves the spine less of the period. The routed-layout ECO therefore
gives each slice's buffer the cell that yields the best worst setup slack
over the slice's outbound and response paths, with hold on those paths and on
the spine inputs kept above the margin (``flow/scripts/eco_hold.tcl``). Setup
on the spine inputs is then met by larger repeaters on the spine runs, which
gain more there than a later clock at one slice would. Because the latency is
fixed and equal on all links, the near slices gain nothing from being near.

The slices' pins are thus clocked late on purpose, and the tree reaches the
far slices through long wires whose delay shrinks less at the fast corner than
a cell's. Left as built, the tree clocked the ingress capture registers
earliest of all link port registers, and on the layouts of e792500 the link
port registers' skew was 83.9 ps at the slow corner and 79.2 ps at the fast
one. The ECO therefore puts one buffer ahead of the capture registers' part of
the tree: ahead of those children of the deepest buffer above all capture
registers that clock any of them, which holds the ingress and the spine's
launch stage. Of the cells that the level lists, it keeps the one that gives
the least spread at the worse corner, as long as setup from the delayed
registers keeps the setup margin (or what it had) and hold into them from
other registers keeps the hold margin. Inbound ports whose hold the later
capture takes under the margin are mended by the ECO's hold pass, which may
lengthen their hold chains, kept as they stand through the routed repair, for
these ends alone. The ECO estimates
the spread from each slice pin's arrival and the latest arrival inside the
slice that the slice's view gives (its ``max_clock_tree_path``), which stands
3 to 7 ps above the slices' latest outbound register in flat timing, so the
estimate errs on the wide side.

Chip integration drives one ``core_clk`` pin and meets the inbound link at
the ingress capture registers and the outbound links at the slices' outbound
registers. The port's clock model is the insertion delay from the clock pin
to those port registers, which the flat timing of the routed port measures
(``make top-port-clock``, midway between the early and late arrival). The
figures below are from the layouts of commit f9f3815 (release 1.2).

========  =================  ============  ===============  ========
Corner    Registers          Count         Insertion delay  Skew
========  =================  ============  ===============  ========
slow      ``in_*`` capture   577           704.6 to 715.3   10.7 ps
slow      ``out*`` launch    3,462         711.3 to 768.7   57.4 ps
slow      both                                               64.1 ps
fast      ``in_*`` capture   577           397.2 to 406.5   9.3 ps
fast      ``out*`` launch    3,462         429.9 to 467.0   37.1 ps
fast      both                                               69.8 ps
slow      APB, ``apb_clk``   81            89.7 to 92.4     2.7 ps
fast      APB, ``apb_clk``   81            47.1 to 50.4     3.3 ps
========  =================  ============  ===============  ========

The skew among all link port registers may be at most 75 ps at either
corner. That is the clock allowance that the port budgets hold: the outbound
budget of the slice holds 35 ps for the lag behind the buffer at each slice's
clock pin and 40 ps for the OCV of the top's tree beyond the port's own
320 ps, and the inbound budget holds none. Timed against the mean insertion
delay of their own port registers, the link ports keep a setup margin of
79.8 ps inbound and 71.5 ps outbound at the slow corner, and a hold margin of
29.3 ps inbound and 10.4 ps outbound at the fast corner (release 1.2).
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

13.1 Grid and feed points
-------------------------

The slice grid has M1 and M2 followpins, M5 vertical straps and M6 horizontal
straps, listed below. The M5 straps also reach the macros' M4 supply pins, and
the M6 straps are the slice's supply pins. The grid script chooses the M5
offset so that no strap lies over a macro's pin edge, where its via onto the
macro's supply pins would stand within 40 nm of the signal pins, or over the
cell at the end of a row, where the via stacks from M2 to M5 are left out. No
one offset at this pitch clears every macro by the full 92 nm that the via's
104 nm M4 pad needs, so the M4-M5 vias whose centre lies from 100 nm over a
macro's signal pins to 120 nm into the macro are then taken out, and the
straps over them stay. A further M5 pair stands just inside each row end that
lies more than 1 um from a strap, at the edges of the pin channels and beside
the table.

=====  =====  ==========  ==============  ==================================
Level  Layer  Width (um)  Pitch (um)      Remark
=====  =====  ==========  ==============  ==================================
slice  M1     0.018       0.54            followpins
slice  M2     0.018       0.54            followpins
slice  M5     0.12        2.7             pairs, offset clear of pin edges
                                          and row ends
slice  M6     0.288       10.8            pairs, centred, supply pins
top    M1     0.018       0.54            followpins
top    M2     0.018       0.54            followpins
top    M5     0.12        2.7             as in the slice
top    M6     0.288       5.4             pairs in line with the slices'
top    M7     0.288       5.4, 2.7        in the strips, over the slices
top    M8     1.6         5.4             gaps over the M6 pairs
top    M9     2.0         7.0             three straps under each bump
=====  =====  ==========  ==============  ==================================

The top's M7 straps over the slices land on the slices' M6 pins every 2.7 um
along each pin, through V6 bar vias as wide as the strap, and those landings
are the slice's feed points in its IR analysis. The package bumps form a 50 um
array over the whole outline, in a checkerboard of VDD and VSS. Each bump
lands on three M9 straps of its net that span its 16 um landing pad, because
the kit allows M9 no wider than 2 um. The straps of one column are cut into
one segment a bump, 48 um long with 2 um between segments, and each segment
joins every M8 strap of its net under it. The top's feed points are the M8
crossings of those straps under each pad, so that the feed is the pad and not
a point.

The 436.05 x 786.51 um die holds 9 columns and 16 rows, centred, from
(18.025, 18.255) um. A bump is VDD where its column and row numbers, counted
from the south-west from 0, add up to an even number, and VSS where they add
up to an odd one, which gives each rail 72 bumps. Each rail then has a bump
every 100 um along every column, 50 um apart from column to column, and
bumps 18 um inside both the west and the east edge, as finding 6 of
Wirksworth-MCP Design Review asks.

Columns that alternate between VDD and VSS, as first built, can give only
one rail a column near each edge: VDD had the columns 18 um inside both
edges, and the outer VSS columns lay 68 um inside them. The own check of the
top's whole grid (section 13.3) read 1.805% on VSS at peak on the release
layouts, over the top's 1.8% share, at an outbound port buffer of the east
strip 65 um from the nearest VSS column. With the checkerboard, whose
layouts differ from the release's only in M9, the M8-M9 vias and the supply
pins, the same check reads 1.356% on VDD and 1.655% on VSS (release 1.1
build at 0a4bc6f, section 13.3).

13.2 Limits and load
--------------------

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
cycles of three. The IR maps use 3.0 mW for each accessed 256x128 macro,
1.0 mW for each accessed 256x64 or 256x32 and 0.1 mW for an idle macro. That
gives about 27.5 mW of SRAM power in a slice at peak, and 165 mW for the six.
The plan estimated the die's peak power at 420 to 530 mW. Sign-off takes the
macros' Liberty power instead, which gives 50.0 mW for a slice's 16 macros.

13.3 IR results
---------------

The first static IR run (``runs/ir/first_ir.rst``, commit 01a5d23) missed
both shares. Most of its drop lay below M6, in the M1 rails, in M5 between
the M6 straps and in the slice's north rows. The grid of section 13.1 and a
clock tree without BUFx24 cells bring both levels under their shares, as
listed below (``runs/closure.rst``). Each figure is the static drop at peak
at the slow corner's 0.63 V, from sign-off's ir check except in the rows of
the own check.

=====  ====================================  ============  ============  =====
Level  Run                                   VDD           VSS           Limit
=====  ====================================  ============  ============  =====
slice  first run, 01a5d23                    4.45%         4.21%         0.6%
slice  whole sign-off run, a64d02b           0.450%        0.559%        0.6%
slice  whole sign-off run, 025ad63           0.472%        0.514%        0.6%
top    first whole run, 896ef87              3.27%         3.28%         1.8%
top    whole sign-off run, 98bcfd8           9.999%        4.38%         1.8%
top    whole sign-off run, 025ad63           10.07%        4.41%         1.8%
top    own check, M6 to M9, 98bcfd8          1.118%        1.562%        1.8%
top    own check, M6 to M9, 025ad63          1.126%        1.573%        1.8%
top    own check, M1 to M9, 025ad63          1.624%        1.928%        1.8%
slice  release build, c02a1ff                0.472%        0.514%        0.6%
top    release build, c02a1ff                10.07%        4.41%         1.8%
top    own check, M1 to M9, c02a1ff          1.560%        1.805%        1.8%
slice  release 1.1 build, 0a4bc6f            0.472%        0.514%        0.6%
top    release 1.1 build, 0a4bc6f            7.556%        6.032%        1.8%
top    own check, M1 to M9, 0a4bc6f          1.356%        1.655%        1.8%
slice  release 1.2 build, f9f3815            0.484%        0.530%        0.6%
top    release 1.2 build, f9f3815            6.266%        6.143%        1.8%
top    own check, M1 to M9, f9f3815          1.419%        1.409%        1.8%
=====  ====================================  ============  ============  =====

On the slice of 025ad63 the worst drop stands at the north row: a repeater
at (269.0, 119.6) um on VDD and a cell at (54.3, 119.9) um on VSS. The slice
draws 100.1 mW over the peak window, of which its 16 SRAMs draw about 51 mW
by their Liberty views.

Sign-off's solver loads each slice's whole current, 159 mA at peak, at one
node of the top's grid near the slice's centre, and its top figures are the
drop at that node. The slice draws the current through its 693 landings on
each net. The own check (``make top-ir-upper``, ``runs/ir/top_grid.rst``)
solves the whole grid of each rail, M1 to M9, from the routed DEF. Every top
cell draws its sign-off power at its own followpin, and each slice's current
is spread over its landings. On the release build of c02a1ff, with bump
columns that alternate between VDD and VSS, it read 1.560% on VDD and 1.805%
on VSS at peak, so VSS missed the top's 1.8% share by 0.03 mV at an outbound
port buffer of the east strip, 65 um from the nearest VSS column. With the
checkerboard of section 13.1 (release 1.1 build at 0a4bc6f) it reads 1.356%
on VDD and 1.655% on VSS at peak, and with the slice's sign-off drop added the
port reads 2.28% and 2.71% at 1.25 times peak, against 3%. Both worst nodes
now lie in the west strip, at repeaters near (85.8, 245 to 250) um, where
1.5 mV on VDD and 2.8 mV on VSS of the drop are taken below M7. OpenROAD's solver read about 10% less than the
own check on the same grid and cell loads of 025ad63, a difference that is
not explained.

14. Test
========

Every flip-flop is a scan flip-flop except the reset and crossing
synchronizers. Each slice has S = 9 chains and the top T = 4 chains of its
own, so the top has 6S + T = 58 chains at its ports, with chain j of slice k on
bit kS + j and the top's chains on bits 54 to 57. The RTL ties the scan outputs
to 0, and the chains are stitched in the flow. The top's chain 0 runs from
apb_clk flip-flops of the register block to core_clk flip-flops, and a lockup
latch sits at that joint. Clock gates are ASAP7 ICG cells behind a wrapper,
with the test enable tied to ``scan_en``. All chains must be within 5% of each
other in length.

S and T were set from the first synthesis, which gave 9,241 flip-flops a slice
and 4,092 scannable ones at the top (commit 7c7f154). The slice's timing fixes
raised the slice to 9,490, so the routed port has chains of 1,022 to 1,055
flip-flops, 3.1% apart (``make top-check`` and ``make netchecks`` at commit
c02a1ff). The shift of all 58 chains is simulated on the routed netlists.

Memory BIST (section 8) covers all 96 macros. It is started and read over
APB, and it is proven by simulation on the whole final netlist, the top's
with the slice's in each of its six instances (``make bist-netlist``). One run
has no fault, and the bench's runs ``+test=bist`` and ``+test=bist_fault``
plant stuck bits in memory models, which BIST must report in the right slice
and bank group. Monitors on every macro model check that each macro receives
its whole March C- pass.

15. Spare cells
===============

Both levels carry clusters of spare cells, so that a logic fix after the base
layers have been released can be made by changing metal and vias alone. A
spare has its inputs tied and its output open until a change wires it in.

15.1 Kit
--------

Every cluster holds the same kit of 25 cells, listed below. The kit is drawn
from the cells that the routed netlists already use, so that a change made
with it meets the same timing models as the logic around it. All spares are
RVT, the flip-flops' own threshold, because a change of threshold is a change
of the base layers.

=====================  =====  ==================================================
Cell                   Count  Use in a fix
=====================  =====  ==================================================
INVx1                  2      inversion, select polarity of a mux
INVx4                  1      inversion driving a longer ECO net
BUFx2                  1      buffering, hold delay
BUFx4                  1      driving an ECO net of up to 110 um
NAND2x1                2      gating, decode
NOR2x1                 2      gating, decode
AO21x1                 2      AND-OR, a register's enable or set term
OA21x2                 2      OR-AND, a register's clear term
AO22x1                 2      two-input mux with an INVx1 on the select
XOR2x2                 2      CRC and parity trees
XNOR2x2                1      CRC and parity trees, compare
SDFHx1                 2      register, as every register of the design
DFFHQNx1               1      register without scan, pipeline stage
TIELOx1                3      ties of the cluster's inputs
TIEHIx1                1      tie of active-low pins, a constant one
=====================  =====  ==================================================

The kit has no 2:1 multiplexer cell, so a mux is an AO22x1 with an INVx1 on
its select. The design's registers reset synchronously (section 10), so a
register added by a fix is an SDFHx1 with its reset term in an AO21x1 or
OA21x2. The crossing's cluster at the top also holds two DFFASRHQNx1, the
reset synchronizers' flip-flop with asynchronous set and reset, for a fix to
a synchronizer or a reset path. Its set and reset are tied inactive to the
TIEHIx1.

15.2 Clusters
-------------

Each level's clusters sit where a fix is most likely to land, beside the
registers that they serve. The table below gives the clusters of each level,
as ``flow/LEVEL/spare_plan.txt`` lists them. The flow places each cluster at
the k-means centre of its served registers in the global placement, moved to
the nearest point whose 7 um by ten-row window holds twice the kit's area
free and no macro (``scripts/spares.py sites``). The centres are written to
``spare_sites.txt`` beside the level's results, which the spare check reads.

=====  ==========  ========  =========  ==============================================
Level  Function    Clusters  Clock      Registers served
=====  ==========  ========  =========  ==============================================
slice  egress      6         core_clk   header rewrite, CRC regeneration and outbound
                                        register (``u_egress``)
slice  control     2         core_clk   copy-buffer occupancy, flush, late rows, read
                                        control, reset pipeline
slice  events      1         core_clk   collision and range events, CRC mismatch
slice  lookup      3         core_clk   table lookup and table requests
slice  bist        3         core_clk   memory BIST
top    crc         2         core_clk   ingress CRC check sums and verdict
top    stamp       1         core_clk   slot counter and arrival stamp
top    launch      2         core_clk   spine launch register
top    north       2         core_clk   north spine bank
top    south       2         core_clk   south spine bank
top    registers   2         core_clk   register block, event counters, table access
top    crossing    1         apb_clk    APB crossing
=====  ==========  ========  =========  ==============================================

That gives 15 clusters and 375 spares in the slice, 1.0% of its 37,002 cells
at the clock tree of release 1.1, and 12 clusters and 302 spares at the top,
about 1% of its own cells. Every spare lies within 10 um of its cluster's
centre, and every served register lies within 80 um of the nearest cluster of
its function. An ECO net of 80 um straight-line length is at most 113 um
routed. On M4 and M5 (20 ohm/um and 0.19 fF/um in the kit's extraction
rules) that is 2.3 kohm and 21 fF, about 25 ps of wire delay, and a BUFx4
from the kit drives it in about 20 ps at the slow corner. A fix therefore
spends about 45 ps on its farthest reach, 7% of the 640 ps cycle, and less on
a nearer one.

15.3 Build
----------

The spares are created after global placement, before the first repair, by
``flow/scripts/spares.tcl``. Each cluster is placed on about five rows
around its centre, clear of taps and macro halos, with placement status
FIRM, so that legalization moves the logic around it and the cluster stays
where it was planned. The gates and ties are dont_touch, and so are the tie
nets, so that repair, the clock tree builder and detailed placement leave them
as they are. The flip-flops are not dont_touch, because the tree builder
stops on a dont_touch sink.

Every input is tied low by one of the cluster's three TIELOx1 cells, two for
the gates and one for the flip-flops, and active-low set and reset pins are
tied high. The spare flip-flops' clock pins are on the clock tree (core_clk,
or apb_clk in the crossing's cluster), so the tree builder balances them with
the registers around them. A change that uses one then rewires only its data
pins, at the cost now of 45 more clock sinks in the slice and 38 at the top,
under 1% of each level's sinks. With the clock pins tied instead, a change
would have to route a clock net to the spare in metal, unbalanced against the
tree, which at this clock costs hold and skew margin that a late change
cannot check as well as the tree builder.

Left to itself, the tree builder answered the spare clusters' small change
of the placement with leaf clusters of about 45 sinks in place of about 21,
which raised the slice's mean insertion delay by 42 ps at the slow corner.
The spares' clock load was not the cause: with their clock pins tied, the
same placement gave 433 ps. The slice's leaf clusters are therefore sized at
20 sinks, which brings the routed slice back to 365.5 ps (release 1.1:
362.6 ps).

The spares are not on the scan chains, which are stitched before they are
created. A register added by a change is therefore not scanned unless the
change also stitches it: an SDFHx1 spare can be put on a chain by rewiring
its SI and SE pins in metal, which lengthens that chain by one and changes
the test patterns. The floorplan check counts the spare flip-flops apart and
fails if one is on a chain.

15.4 Cost
---------

The spares take 45.3 um2 in the slice, 0.7% of its cell area and 0.1% of its
core, and 37.0 um2 at the top. The slice's utilization is 63.6% (cells, taps
and SRAMs over the core, release 1.2 build), against 63.3% in release 1.1
and the 63% of section 12.2. Most of the rise comes from the larger clock
tree of section 15.3. The outlines of both levels and the die stay as they
were. Scan balance, SLVT share, timing, static drop and power of release 1.2
are compared with release 1.1 in ``runs/release_1_2.rst``.
