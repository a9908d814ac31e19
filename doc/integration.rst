.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the port in the chip
.. ----------------------------------------------------------------------------

==========================
Wirksworth-MCP Integration
==========================

1. Hand-off views
=================

The port is handed over as the top level ``mcp_top`` with six placed
instances of the partition ``mcp_slice``. The chip uses it twelve times. The
Makefile at the root builds the views below from a clean checkout, and none of
them is committed.

=========  =====================================================================  =====================
View       Content                                                                Target
=========  =====================================================================  =====================
GDS        layout of each level, the top with the slice layouts merged in         ``slice-gds``,
                                                                                  ``top-final``
LEF        abstract of the slice, with pins, obstructions and supply straps       ``slice-views``
Liberty    timing of the slice at the slow, typical and fast corners, func mode   ``slice-views``
netlist    Verilog netlist of each level after routing, with the scan chains      ``slice-final``,
                                                                                  ``top-final``
SPEF       parasitics of each level from the routed layout                        ``slice-final``,
                                                                                  ``top-final``
SDC        constraints of each level in func and shift mode                       ``constraints/``
=========  =====================================================================  =====================

The top's own LEF abstract and Liberty views are not built yet, so the chip
can take the port only as its GDS, netlist and parasitics for now.

The SRAM macros have typical timing views only, so the timing of every path
through them is an estimate with a 10% derate (Wirksworth-MCP Specification,
section 12.1).

2. Clocks
=========

The port needs two asynchronous clocks, ``core_clk`` at the centre of the west
edge and ``apb_clk`` at its north end, with the periods of Wirksworth-MCP
Interface, section 3. The only paths between them are the reset synchronizers
and the register block's qualified crossing. The port's constraints bound each
of those paths by one core_clk period of delay and take them out of the hold
check (Interface, section 3.4), and the chip's constraints must keep these
exceptions. The port budgets of Interface, section 1, are external delays from
the clock ports. In shift mode both clocks run at 10 ns and ``scan_en`` is 1.

The copy of a flit appears on every link 14 cycles plus its offset after it
arrived, so the links of one port leave in step. The chip's scheduler must know
the phase of the port's slot counter, which starts when ``core_rst_n`` is
released (Specification, section 5.1). Two ports on one ``core_rst_n`` share
that phase only if their reset synchronizers release at the same edge.

3. Reset and start-up
=====================

The start-up sequence is given below. Each step waits for the previous one to
end.

====  ==========================================================  ==============================================
Step  Action                                                      Check
====  ==========================================================  ==============================================
1     run both clocks, hold ``core_rst_n`` and ``apb_rst_n`` low  both held for at least 40 ns
2     release both resets, in either order                        STATUS reads 0
3     optionally start BIST in all slices (BIST_CTRL = 0x3F)      BIST_STATUS busy bits fall, no fail bit set
4     load the tables, TBL_SELECT = 7 and one TBL_ENTRY write     TBL_STATUS reads 0 after the last write
      for each stream
5     write CTRL.TRAFFIC_EN = 1                                   CTRL reads 1
====  ==========================================================  ==============================================

BIST leaves every table entry disabled, so step 4 must follow it. A run takes
the time given in Specification, section 8. A core reset alone later in
operation loses the copies that are waiting and clears TRAFFIC_EN, and the
tables keep their contents, so only step 5 is needed afterwards. The slices
follow the top's reset synchronizer by three core cycles, so copies can still
leave on the links for three cycles after ``core_rst_n`` falls (Interface,
section 8). An APB reset alone keeps the copies in flight but clears
TRAFFIC_EN, which must then be written again. Each reset must be held for the
minimum length given in Specification, section 10.2.

4. Power feed
=============

The port draws its supply from the package bump array, on a 50 um pitch over
its whole outline, with bump columns alternating between VDD and VSS. The
array's columns and rows are given in Specification, section 13.1. Each bump
lands on three 2 um M9 straps of its own net, which span its 16 um landing
pad, because the kit allows M9 no wider than 2 um. M8 and M9 carry power only
and are not free for chip signals over the port. The
package must provide a feed at every bump over the port, because the IR
analysis takes each bump as a feed point.

The static IR drop limit is 3% per rail at 1.25 times peak power, shared
between the levels as in Specification, section 13. The first IR maps put the
peak power of one port at about 611 mW with a default cell activity, and the
port does not yet meet the drop limit at either level (Specification,
section 13.3).

5. Test access
==============

The scan ports carry 58 chains, nine from each slice and four from the top's
own logic, of about 1,020 to 1,060 flip-flops each (Specification,
section 14). The chains are shifted at 100 MHz in shift mode. Memory BIST is
started and read over APB through BIST_CTRL and BIST_STATUS (Interface,
section 6).
