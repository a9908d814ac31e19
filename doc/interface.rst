.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and access rules
.. ----------------------------------------------------------------------------

========================
Wirksworth-MCP Interface
========================

1. Top-level ports
==================

``mcp_top`` receives one flit stream on its west edge and drives six outbound
links on its east edge. The flit ports carry the header and CRC formats of
Wirksworth-MCP Specification, sections 2 and 3. The APB port reaches the
register map of section 5, and the scan ports are used in shift mode only. The
ports are listed below. The budgets are the external delays that the
constraints give each port, and they hold in both modes.

==========================  ===  ===========  ========  =============  ==================
Port                        Dir  Width        Clock     Edge           Budget
==========================  ===  ===========  ========  =============  ==================
core_clk                    in   1            none      west, centre   none
core_rst_n                  in   1            async     west, centre   none
apb_clk                     in   1            none      west, north    none
apb_rst_n                   in   1            async     west, north    none
in_valid                    in   1            core_clk  west, centre   input delay 256 ps
in_header                   in   32           core_clk  west, centre   input delay 256 ps
in_payload                  in   512          core_clk  west, centre   input delay 256 ps
in_crc                      in   32           core_clk  west, centre   input delay 256 ps
outN_valid (N = 0 to 5)     out  1            core_clk  east, slice N  output delay 320 ps
outN_header                 out  32           core_clk  east, slice N  output delay 320 ps
outN_payload                out  512          core_clk  east, slice N  output delay 320 ps
outN_crc                    out  32           core_clk  east, slice N  output delay 320 ps
apb_psel                    in   1            apb_clk   west, north    input delay 5 ns
apb_penable                 in   1            apb_clk   west, north    input delay 5 ns
apb_pwrite                  in   1            apb_clk   west, north    input delay 5 ns
apb_paddr                   in   12           apb_clk   west, north    input delay 5 ns
apb_pwdata                  in   32           apb_clk   west, north    input delay 5 ns
apb_prdata                  out  32           apb_clk   west, north    output delay 5 ns
apb_pready                  out  1            apb_clk   west, north    output delay 5 ns
apb_pslverr                 out  1            apb_clk   west, north    output delay 5 ns
scan_en                     in   1            static    west, south    none
scan_in                     in   SCAN_CHAINS  both      west, south    section 3.3
scan_out                    out  SCAN_CHAINS  both      west, south    section 3.3
==========================  ===  ===========  ========  =============  ==================

A flit is taken in a cycle in which ``in_valid`` is 1, TRAFFIC_EN is 1 and the
core is out of reset. The other inbound ports are ignored in the remaining
cycles, and a flit that is not taken is neither checked nor counted. A copy is present on link N in a cycle in which ``outN_valid`` is 1,
and ``outN_header``, ``outN_payload`` and ``outN_crc`` carry no meaning in other
cycles. ``scan_en`` is 0 in func mode. SCAN_CHAINS is 6S + T = 58, with S = 9
chains a slice, chain j of slice k on bit kS + j and the top's own T = 4 chains
on bits 54 to 57 (Specification, section 14). The RTL drives ``scan_out`` to 0,
and the flow stitches the chains.

2. Slice ports
==============

Every port of ``mcp_slice`` is in the core_clk domain, and every output is
registered. The slice's ``core_rst_n`` is a synchronous reset that the top has
already synchronized and registered once more in the spine bank. The slice
registers it twice more before use, so it enters and leaves reset two core
cycles after its port. The ports are listed below, with S = 9. Their budgets
are given in section 3.3.

=====================  ===  =====  ====  ==================================================
Port                   Dir  Width  Edge  Function
=====================  ===  =====  ====  ==================================================
core_clk               in   1      west  core clock
core_rst_n             in   1      west  synchronous reset, active low
scan_en                in   1      west  scan enable, also the clock gates' test enable
scan_in                in   S      west  scan chain inputs
scan_out               out  S      west  scan chain outputs, 0 in the RTL
spine_valid            in   1      west  flit valid
spine_header           in   32     west  flit header
spine_payload          in   512    west  flit payload
spine_crc              in   32     west  flit CRC
spine_stamp            in   10     west  slot counter, sent in every cycle
spine_crc_error        in   1      west  CRC verdict of the flit of the previous cycle
out_valid              out  1      east  copy valid
out_header             out  32     east  copy header, destination ID rewritten
out_payload            out  512    east  copy payload
out_crc                out  32     east  regenerated CRC, inverted on a mismatch
cfg_tbl_req            in   1      west  one-cycle pulse, posts a table request
cfg_tbl_write          in   1      west  1 for a write, valid with cfg_tbl_req
cfg_tbl_addr           in   8      west  table entry, valid with cfg_tbl_req
cfg_tbl_wdata          in   32     west  entry data, valid with cfg_tbl_req
cfg_tbl_pending        out  1      west  1 from the request until it is performed
cfg_tbl_rdata          out  32     west  last table read result, held
cfg_bist_start         in   1      west  one-cycle pulse, starts BIST
cfg_inject             in   1      west  one-cycle pulse, arms error injection
cfg_bist_busy          out  1      west  BIST running
cfg_bist_done          out  1      west  BIST finished, sticky
cfg_bist_fail          out  1      west  BIST found a fault, sticky
ev_slot_collision      out  1      west  one-cycle pulse for each slot collision
ev_bank_collision      out  1      west  one-cycle pulse for each bank collision
ev_offset_range        out  1      west  one-cycle pulse for each offset of W or more
ev_crc_mismatch        out  1      west  one-cycle pulse for each egress CRC mismatch
=====================  ===  =====  ====  ==================================================

The top never sends ``cfg_tbl_req`` to a slice whose ``cfg_tbl_pending`` is 1,
because the register block refuses such an access with PSLVERR. The
configuration and event signals pass one register stage in the spine bank of
the slice's half in each direction. A round trip from the register block to a
slice and back therefore takes a few core cycles, far less than the two apb_clk
periods at least between the core-side steps of two APB accesses, so the
register block always sees the pending state of the previous request.

3. Clocks, resets and constraints
=================================

3.1 Clocks
----------

The two clocks are asynchronous. Their periods and setup uncertainty in each
mode are given below. The hold uncertainty is 8 ps on both clocks in both
modes.

=========  ==========  ===========  ===================  ========================================
Clock      func        shift        Setup uncertainty    Domain
=========  ==========  ===========  ===================  ========================================
core_clk   640 ps      10 ns        19.2 ps, 300 ps      ingress, spine, slices, counters, control
apb_clk    10 ns       10 ns        300 ps               APB slave, ID and STATUS
=========  ==========  ===========  ===================  ========================================

3.2 Resets
----------

The resets are given below. Each is active low, asserted asynchronously and
released through a two-flop synchronizer in its own domain. The effect of each
reset and its minimum length are given in Wirksworth-MCP Specification,
section 10.

============  =========  ======================================================
Reset         Domain     Also resets
============  =========  ======================================================
core_rst_n    core_clk   both halves of the crossing, TRAFFIC_EN
apb_rst_n     apb_clk    both halves of the crossing, TRAFFIC_EN
============  =========  ======================================================

3.3 Port budgets
----------------

The top's budgets are those of section 1. The scan ports of the top have
4 ns each way in shift mode, and in func mode they are held to the 10 ns shift
period, because only the shift input of a scan flip-flop reads ``scan_in`` and
only the tester reads ``scan_out``. There ``scan_in`` keeps its hold check and
``scan_out`` has none (section 3.4). The slice's budgets are listed below with
the reason for each. They are the same in both modes, except for the scan ports. The top
closes on timing views of the slice that hold each input, configuration output
and event output to its budget, and flat timing of the routed port checks
every slice pin against it (Specification, section 12.4).

=================================  =========  ==============================================
Slice ports                        Budget     Reason
=================================  =========  ==============================================
``spine_*`` in                     400 ps     the bank's clock-to-output and up to 250 um of
                                              buffered wire
``cfg_*`` in, ``core_rst_n``       370 ps     as above, from the register block's bank
``cfg_*`` out, ``ev_*``            320 ps     registered at the bank and in the slice, pins
                                              facing the bank, period split evenly
``out_*``                          420 ps     the top's 320 ps, 25 ps across the east strip,
                                              35 ps of lag from the delay buffer at the
                                              slice's clock pin and 40 ps of OCV on the
                                              top's clock tree
``scan_in``, ``scan_out``, func    320 ps     timed to the west edge like ``cfg_*``
``scan_in``, ``scan_out``, shift   5 ns       the top's 4 ns and up to 1 ns across the top
=================================  =========  ==============================================

Every minimum input and output delay is 0. The budgets are counted from the
slice's reference register, the register nearest the mean clock arrival of its own
registers.

3.4 Exceptions
--------------

Every timing exception of the top is listed below with its reason. The slice
has none. Each bound is the value in func mode and in shift mode.

==========================================  ================  ==============================================
Paths                                       Bound             Reason
==========================================  ================  ==============================================
from ``core_rst_n`` and ``apb_rst_n``       640 ps, 10 ns     asynchronous, reach only synchronizers
request and acknowledge toggles to the      640 ps, 10 ns     first stage of a two-flop synchronizer
first synchronizer stage
held command words to core_clk              640 ps, 10 ns     stable from their toggle until the core takes
                                                              them
held response words to apb_clk              640 ps, 10 ns     stable from their toggle until the APB side
                                                              reads them
``scan_in``, func                           10 ns             read only by shift inputs; keeps its hold
                                                              check (input delay 0 to 4 ns)
``scan_out``, func                          10 ns             read only by the tester
lockup latch to core_clk, func              10 ns             feeds only a shift input
==========================================  ================  ==============================================

None of these paths but ``scan_in`` has a hold check, because each is
captured asynchronously or is stable around its capture. ``scan_in`` keeps
the input delay of shift mode in func mode, so that the flow's hold repair
reaches the first flip-flop of each chain. ``scan_en`` is held at 0 in
func mode and at 1 in shift mode.

3.5 Drivers, loads and variation
--------------------------------

Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF, at
both levels. The slice's timing views leave out the driving cell, so that it is
not counted into every arc. Cells and nets are derated by 5% early and late.
The SRAMs have typical views only, so their delays and their setup and hold
checks are derated by 10% instead, at the top only when both levels are timed
flat.

4. APB transfers
================

4.1 Transfer timing
-------------------

The register block is an APB slave with 32-bit data and 12-bit byte
addresses, and every register sits at a word-aligned address. A transfer has a
setup cycle, cycle 0, with PSEL 1 and PENABLE 0, and access cycles 1 to n. PREADY
is 1 in cycle n only, and the transfer ends at the edge that ends cycle n.
PREADY and PSLVERR are flip-flop outputs. The number of access cycles and the
length of each kind of transfer are given below for func mode.

=============================================================  =======  ===========================  =========
Transfer                                                       n        Length in apb_clk cycles     PSLVERR
=============================================================  =======  ===========================  =========
ID or STATUS                                                   1        2, no wait state             0
other address, APB side sees the core out of reset throughout  7 or 8   8, with 6 wait states, or 9  table 4.2
other address, APB side sees the core in reset at the setup    1        2                            1
edge
other address, cut by a core reset                             up to 8  ends 2 to 4 periods after    1
                                                                        ``core_rst_n`` falls
=============================================================  =======  ===========================  =========

ID and STATUS are answered by the APB side. Every other address, unmapped ones
included, goes through the crossing to the core side. The APB side takes the
command at the edge that ends cycle 0 and toggles its request. The core side
takes the toggle through two core_clk flip-flops, decodes and performs the
access and toggles its acknowledge, all within about 6 core cycles (3.8 ns),
which is inside cycle 1. The acknowledge passes two apb_clk flip-flops at the
edges that end cycles 1 and 2, and the APB side sees it at the edge that ends
cycle 3. It then waits 3 more cycles, so that a core reset that began as the
acknowledge was sent has reached its core-in-reset flag, and sets PREADY at the
edge that ends cycle 6. PREADY is therefore 1 in cycle 7, or in cycle 8 when
the first synchronizer edge misses the acknowledge. A new transfer can begin in
the cycle after PREADY, so loading 256 table entries takes about 2,000 apb_clk
cycles.

A core reset that falls during a core-domain transfer ends it once the APB side
sees the reset through its two-flop synchronizer. PREADY is then set at the
next apb_clk edge, 2 to 4 periods after ``core_rst_n`` falls, with PSLVERR 1
and PRDATA 0.

4.2 Refused transfers
---------------------

A refused transfer ends with PSLVERR 1 and PRDATA 0, and it has no effect.
The cases are listed below.

===================================================================  ================
Case                                                                 Transfers
===================================================================  ================
address not in the map of section 5, or PADDR[1:0] not 0             read, write
core-domain register while the APB side sees the core in reset       read, write
TBL_ENTRY with TBL_SELECT = 6                                        read, write
TBL_ENTRY while a selected slice has a table request pending         read, write
TBL_ENTRY with TBL_SELECT = 7                                        read
TBL_ENTRY with PWDATA[25:16] of W (768) or more, enabled or not      write
===================================================================  ================

With TBL_SELECT = 7 a pending request in any slice refuses the write. The
refusal uses the pending bits that a TBL_STATUS read with the same access edge
returns (section 6). The outcome of a transfer that a core reset cuts is
unknown. It may or may not have been performed on the core side before the
reset began, and software must allow for either. No other transfer ends with PSLVERR.
A write to a read-only register and a write to reserved bits are ignored, and
a read of a write-only register or of reserved bits returns 0. PRDATA carries
no meaning for a write.

5. Register map
===============

The registers are listed below. Core-domain registers go through the crossing
(section 4.1), and APB-domain registers do not. The access types are those of
section 6.

=========================  ====================  ======  ======  =============================================
Address                    Name                  Access  Domain  Content
=========================  ====================  ======  ======  =============================================
0x000                      ID                    RO      APB     design identifier
0x004                      STATUS                RO      APB     core-in-reset flag
0x010                      CTRL                  RW      core    traffic enable
0x014                      TBL_SELECT            RW      core    slice for TBL_ENTRY accesses
0x01C                      TBL_STATUS            RO      core    table request pending, one bit a slice
0x020 + 4k, k = 0 to 5     TBL_RDATA_k           RO      core    last table read result of slice k
0x040                      BIST_CTRL             WO      core    BIST start mask
0x044                      BIST_STATUS           RO      core    BIST busy, done and fail, one bit a slice
0x048                      ERR_INJECT            WO      core    error injection mask
0x080                      INGRESS_CRC_ERRORS    WC      core    flits dropped for an inbound CRC error
0x100 + 0x10k              SLOT_COLLISIONS_k     WC      core    slot collisions in slice k
0x104 + 0x10k              BANK_COLLISIONS_k     WC      core    bank collisions in slice k
0x108 + 0x10k              OFFSET_ERRORS_k       WC      core    copies dropped for an offset of W or more
0x10C + 0x10k              CRC_MISMATCHES_k      WC      core    egress CRC mismatches in slice k
0x400 + 4e, e = 0 to 255   TBL_ENTRY_e           P       core    window onto table entry e
=========================  ====================  ======  ======  =============================================

6. Register fields
==================

The access types are defined below.

======  =======================================================================
Type    Meaning
======  =======================================================================
RO      read only, writes are ignored
RW      read and write
WO      write only, reads return 0
WC      a read returns the count, a write of any value clears it
P       posted, a write or read queues a table request in the selected slice
======  =======================================================================

The fields are listed below. Bits that are not listed are reserved. The reset
value is the value after the reset that the last column names.

===================  =====  ==========  ======  ==========  ====================================================  =============
Register             Bits   Field       Access  Reset       Description                                           Cleared by
===================  =====  ==========  ======  ==========  ====================================================  =============
ID                   31:0   ID          RO      0x4D435031  constant ("MCP1")                                     none
STATUS               0      CORE_RESET  RO      none        1 while the APB side sees core_rst_n low              none
CTRL                 0      TRAFFIC_EN  RW      0           1 lets the inbound port take flits                    either reset
TBL_SELECT           2:0    SLICE       RW      0           0 to 5 one slice, 6 none, 7 all six for writes        core reset
TBL_STATUS           5:0    PENDING     RO      0           bit k is 1 while slice k has a request pending        core reset
TBL_RDATA_k          31:0   ENTRY       RO      0           entry word of the last table read in slice k          core reset
BIST_CTRL            5:0    START       WO      none        bit k starts BIST in slice k                          none
BIST_STATUS          5:0    BUSY        RO      0           bit k is 1 while BIST runs in slice k                 core reset
BIST_STATUS          13:8   DONE        RO      0           bit 8 + k is set when BIST of slice k ends            core reset
BIST_STATUS          21:16  FAIL        RO      0           bit 16 + k is set when BIST of slice k found a fault  core reset
ERR_INJECT           5:0    ARM         WO      none        bit k arms one corrupted copy in slice k              none
INGRESS_CRC_ERRORS   31:0   COUNT       WC      0           saturating count                                      core reset
SLOT_COLLISIONS_k    31:0   COUNT       WC      0           saturating count                                      core reset
BANK_COLLISIONS_k    31:0   COUNT       WC      0           saturating count                                      core reset
OFFSET_ERRORS_k      31:0   COUNT       WC      0           saturating count                                      core reset
CRC_MISMATCHES_k     31:0   COUNT       WC      0           saturating count                                      core reset
TBL_ENTRY_e          31:0   ENTRY       P       none        write: entry e, read: returns 0                       none
===================  =====  ==========  ======  ==========  ====================================================  =============

STATUS.CORE_RESET is the output of two apb_clk flip-flops that sample
``core_rst_n`` and have no reset, so it shows the core reset 2 or 3 apb_clk
edges late, also during an APB reset. TBL_SELECT lives in the core domain, so
an APB reset keeps it. TRAFFIC_EN is also cleared by a BIST_CTRL write with a
non-zero START field, even when every slice that it selects is busy.

The core side performs each core-domain transfer at one core_clk edge, its
access edge. It is the fifth core_clk edge after the apb_clk edge that ends the
setup cycle, or the sixth when the first flip-flop of the request synchronizer
misses the toggle. A write takes effect at its access edge, and the register
holds the new value from that edge on. A BIST start, an arming pulse or a table
request that leaves the register block at access edge a is sampled by the slice
at edge a + 2. For a BIST start that is edge b of Wirksworth-MCP Specification,
section 8, at which BUSY rises. A read returns CTRL, TBL_SELECT and the
counters as they stand just before its access edge. A read with access edge r
returns TBL_STATUS, TBL_RDATA_k and BIST_STATUS as the slice held them after
edge r - 3, through the slice's output register, the spine bank register and an
input register of the register block.

A read and a write begun at the same apb_clk edge would therefore share their
access edge, and the read would return the state before the write. Of two
transfers whose setup cycles end a whole number k of core_clk periods apart,
the later one has its access edge k edges after the earlier one's, unless only
one of the two first synchronizer samples misses its toggle, which cannot
happen in simulation. The testbench times the end of BIST by this rule
(``+test=bist`` and ``+test=bist_fault``).

DONE of a slice rises at the core edge at which its BUSY falls, with FAIL
final by then. A run lasts the time given in Wirksworth-MCP Specification,
section 8, so a BIST_STATUS read returns DONE when its access edge lies 3,840 x
(G + 1) + 12 core cycles (15,372 at G = 3) or more after the access edge of the
start. DONE and FAIL of a slice are cleared when its BIST starts.

A TBL_ENTRY_e write posts a table write of PWDATA into entry e of the slice
that TBL_SELECT names, or of all six slices for 7. A TBL_ENTRY_e read posts a
table read of entry e in the selected slice and returns 0. The result appears
in TBL_RDATA_k once TBL_STATUS bit k has fallen. An entry's reserved bits 30:26
are stored as written and read back. A request that leaves the register block
at access edge k is pending at the slice from edge k + 2, so a TBL_STATUS read
returns its bit as 1 from access edge k + 5. A request that finds the table
free is pending for four core cycles (Specification, section 7), so such a read
returns the bit as 0 again from access edge k + 9 at the earliest. The
core-side steps of two APB transfers are at least two apb_clk periods apart,
so the next transfer always sees the pending bit of the one before.

The counters are 32 bits wide and stop at 0xFFFFFFFF. A slice's event passes
the slice's output register, the spine bank register and an input register of
the register block, and is counted at the third core edge after the slice
decides it: edge 7 of its flit for a slot, bank or offset drop, and the edge
that launches the copy for an egress mismatch (Specification, section 4). An
ingress CRC error is counted at edge 4 of its flit. Section 7 places an event
in the core cycle that ends at the edge at which it is counted. The core side
performs a read more than one apb_clk period after the transfer's setup cycle
begins, so a read that begins after the last copy of some traffic has appeared
on ``outN_*`` shows every event of that traffic.

7. Where requests meet
======================

The outcome wherever two requests can meet on one address or resource is given
below, with the testbench run or case that shows it. Where the outcome is left
open, the testbench accepts either.

+--------------------------------+------------------------------------------------------------+------------------------------+
| Requests                       | Outcome                                                    | Test                         |
+================================+============================================================+==============================+
| APB read and write to one      | never in one apb_clk cycle, because APB has one master and | +test=apb_regs (write and    |
| register                       | one transfer at a time. A transfer begins after the PREADY | read back), +test=bist and   |
|                                | of the one before, whose access edge has passed by then,   | +test=bist_fault (exact end  |
|                                | so a read after a write returns the written value. Section | of BIST)                     |
|                                | 6 gives what a read returns against a write at the same    |                              |
|                                | access edge                                                |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| lookup and APB table request   | the lookup wins, the request stays pending until a cycle   | +test=apb_regs               |
| in one slice                   | that ends at an edge at which the slice captures no valid  |                              |
|                                | flit and in which BIST is not running (Specification,      |                              |
|                                | section 7)                                                 |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| lookup of a stream and a table | they never take the table in one cycle, by the row above.  | +test=apb_regs (entry        |
| write to its entry             | A flit whose lookup takes the table before the write uses  | rewritten while its stream   |
|                                | the old entry, and a later flit the new one, so a write    | fills every cycle)           |
|                                | posted while its stream fills every cycle changes the      |                              |
|                                | entry for the first flit after the stream's first idle     |                              |
|                                | cycle                                                      |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| two copies for one link slot   | the first stays, the second is dropped and counted as a    | +test=schedule, case         |
| in one slice                   | slot collision                                             | slot_collision               |
+--------------------------------+------------------------------------------------------------+------------------------------+
| late write of flit s and       | both are written when they go to different groups, and in  | +test=schedule, case         |
| normal write of flit s + 1     | one group the copy of flit s + 1 is dropped and counted as | bank_collision               |
|                                | a bank collision, or as a slot collision when both copies  |                              |
|                                | are due in the same slot                                   |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| copy write and release read in | cannot happen, because of the late write (Specification,   | +test=peak_workload, cases   |
| one bank group                 | section 5.3)                                               | offset_residues and          |
|                                |                                                            | late_write_idle              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| new copy and the read of the   | the slot counts as free, the new copy is stored and        | +test=schedule, case         |
| copy one lap earlier in its    | nothing is counted                                         | lap_offsets                  |
| slot, at the same edge         |                                                            |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| BIST and traffic in one slice  | the spine is ignored while BIST runs, occupancy is cleared | +test=bist                   |
|                                | at its start and end, copies read before the start are     |                              |
|                                | sent and waiting copies are not                            |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| BIST and a flit that reached   | a copy whose write is decided by the start edge is written | +test=bist                   |
| the slice before the start but | but never sent, and a later flit gets no copy and no event |                              |
| is not yet written             | (Specification, section 8)                                 |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| BIST and a table request in    | the request stays pending until BIST ends and is then      | +test=bist                   |
| one slice                      | performed                                                  |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| BIST and functional accesses   | a macro sees only the BIST's accesses from the first BIST  | macro models' BIST access    |
| to one macro                   | access to the last, in March C- order and at most two in   | log in +test=bist and        |
|                                | any three core cycles (Specification, section 8)           | +test=bist_fault             |
+--------------------------------+------------------------------------------------------------+------------------------------+
| BIST start and a busy slice    | a start is ignored by a slice whose BUSY the register      | +test=bist (a start during a |
|                                | block still sees, which lasts until one core edge after    | run; no run places a start   |
|                                | the edge at which busy falls. The other selected slices    | at the end of a run)         |
|                                | start                                                      |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| BIST start and TRAFFIC_EN      | the start clears TRAFFIC_EN, a later CTRL write can set it | +test=bist                   |
|                                | again, and flits then reach only the slices that are not   |                              |
|                                | running BIST                                               |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| counter read and an event in   | the read returns the count before the event                | +test=apb_regs (sweep of the |
| the same core cycle            |                                                            | event against the read)      |
+--------------------------------+------------------------------------------------------------+------------------------------+
| counter write and an event in  | the counter is cleared and then counts the event, so it    | +test=apb_regs (sweep of the |
| the same core cycle            | reads 1                                                    | event against the clear)     |
+--------------------------------+------------------------------------------------------------+------------------------------+
| event at a count of 0xFFFFFFFF | the count stays at 0xFFFFFFFF                              | make counter-proof (proof of |
|                                |                                                            | the counter from any count;  |
|                                |                                                            | no run reaches 2^32 events)  |
+--------------------------------+------------------------------------------------------------+------------------------------+
| TBL_ENTRY access and a pending | PSLVERR, no new request (section 4.2)                      | +test=apb_regs               |
| request in a selected slice    |                                                            |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| TBL_STATUS read and completion | the read returns 1 or 0, and TBL_RDATA_k holds the result  | +test=apb_regs, +test=bist   |
| of the request                 | once bit k reads 0                                         |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| ERR_INJECT write and an armed  | the flag stays armed, and one copy is corrupted            | +test=crc                    |
| flag in the slice              |                                                            |                              |
+--------------------------------+------------------------------------------------------------+------------------------------+
| armed flag and a dropped copy  | the flag stays armed for the next copy that is written     | +test=crc                    |
+--------------------------------+------------------------------------------------------------+------------------------------+
| arming pulse in the core cycle | the flag is armed again, and a second copy is corrupted    | +test=crc (sweep of the      |
| in which a copy takes the flag |                                                            | arming write against a       |
|                                |                                                            | copy's decision, with and    |
|                                |                                                            | without an armed flag)       |
+--------------------------------+------------------------------------------------------------+------------------------------+

8. Accesses around resets
=========================

Cycle j after a reset port changes is the cycle that ends at the j-th edge of
the named clock after the change.

+--------------------------------------+----------------------------------------------------------+----------------------------+
| Situation                            | Outcome                                                  | Test                       |
+======================================+==========================================================+============================+
| APB transfer during ``apb_rst_n``    | PREADY stays 0, nothing is taken                         | +test=reset_apb,           |
| low and until the APB synchronizer   |                                                          | +test=reset_both           |
| releases (2 or 3 apb_clk edges after |                                                          |                            |
| the rise)                            |                                                          |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| APB transfer held (PSEL 1) across    | taken at the first edge after the release as if that     | +test=reset_apb (CTRL      |
| the release                          | edge ended its setup cycle, then completes as in section | write held through a reset |
|                                      | 4.1                                                      | that falls in its setup    |
|                                      |                                                          | cycle)                     |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| APB write whose command had reached  | performed again when the master holds it across the      | +test=reset_apb            |
| the core side before ``apb_rst_n``   | reset, which changes nothing except for ERR_INJECT after | (ERR_INJECT write held     |
| fell                                 | a copy has used the first arming, a counter clear that   | through a reset in its     |
|                                      | loses events counted in between, and TBL_ENTRY, which    | access cycle 4, with a     |
|                                      | ends with PSLVERR if the first request is still pending  | copy that takes the first  |
|                                      |                                                          | arming in between)         |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| APB transfer to ID or STATUS while   | completes normally, STATUS reads 1                       | +test=reset_core           |
| the core is in reset                 |                                                          |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| core-domain transfer while the APB   | PSLVERR (section 4.1)                                    | +test=reset_core           |
| side sees the core in reset          |                                                          |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| core-domain transfer with its setup  | PSLVERR, because the APB side's two-flop core reset      | +test=reset_core (checks   |
| in apb_clk cycle 1 or 2 after        | synchronizer cannot have taken the rise by the second    | cycle 1; accepts either    |
| ``core_rst_n`` rises                 | edge                                                     | outcome in cycle 2)        |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| core-domain transfer with its setup  | PSLVERR or completes normally (open), as the first       | +test=reset_core           |
| in apb_clk cycle 3 after             | flip-flop of the APB side's core reset synchronizer      |                            |
| ``core_rst_n`` rises                 | takes the rise at the first or the second edge           |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| core-domain transfer with its setup  | completes normally                                       | +test=reset_core,          |
| in apb_clk cycle 4 or later after    |                                                          | +test=reset_both           |
| ``core_rst_n`` rises                 |                                                          |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| flit during ``core_rst_n`` low       | ignored                                                  | +test=reset_core,          |
|                                      |                                                          | +test=reset_both           |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| flit after ``core_rst_n`` rises      | ignored until TRAFFIC_EN is written to 1                 | +test=reset_core,          |
|                                      |                                                          | +test=reset_both           |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| flit in core_clk cycles 1 to 3 after | taken while TRAFFIC_EN was 1                             | +test=reset_apb (accepts   |
| ``apb_rst_n`` falls                  |                                                          | either outcome)            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| flit in core_clk cycle 4 after       | may be taken (open)                                      | +test=reset_apb            |
| ``apb_rst_n`` falls                  |                                                          |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| flit after that, during and after    | ignored until TRAFFIC_EN is written to 1                 | +test=reset_apb,           |
| ``apb_rst_n`` low                    |                                                          | +test=reset_both           |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| copies on ``outN_*`` after           | copies launched at the first three core_clk edges after  | +test=reset_core,          |
| ``core_rst_n`` falls                 | the fall may still appear, and ``outN_valid`` is 0 from  | +test=reset_both           |
|                                      | the fourth edge on                                       |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| copies on ``outN_*`` during          | sent as scheduled                                        | +test=reset_apb            |
| ``apb_rst_n`` low                    |                                                          |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+
| table request pending when           | performed, because the slice's lookup sees no flit from  | +test=reset_core (write    |
| ``core_rst_n`` falls                 | F2 on and writes the entry at F4, the edge that resets   | posted under full traffic, |
|                                      | the slice (Specification, section 10.3), and the pending | and one behind BIST)       |
|                                      | bit is cleared. A request held back by a running BIST is |                            |
|                                      | discarded with the run                                   |                            |
+--------------------------------------+----------------------------------------------------------+----------------------------+

The runs hold the resets for their minimum length, alone and together
(Wirksworth-MCP Specification, section 10.2).
