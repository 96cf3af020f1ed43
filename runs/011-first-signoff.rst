011: first whole sign-off
=========================

The sign-off command ran every check on the GDS of run 006 (copies of
``6_final.def``, ``6_final.gds`` and the synthesized netlist, so that later
layouts could not change them under the run). It took 60 minutes at 6 cores.

Verdict: SIGNOFF FAIL, 19 checks passed. By class:

====================  ======  ======================================================================
Check                 Result  Cause
====================  ======  ======================================================================
lock, design, bench   pass
coverage              pass    90% of lines and branches reached
size                  pass    53,391 synthesized cells
placement, macros     pass
grid, antenna         pass
routing               pass    no router marker, no open or short
drc, lvs              pass    the kit's KLayout deck and Magic extraction; SRAMs as black boxes
slack, corners        pass    setup +0.994 ns, hold +0.118 ns, both modes
clocks, sdc           pass
constrained           pass
exceptions            pass
goals                 pass    16 pairs a cycle, 11 edges for an uncontended OPEN
mutants               fail    26 of 30 caught over all modules; the pending row had gone stale
gatesim (final)       error   the layout netlist did not read
equiv, rtl            error   the same
structure, crossings  error   the same
parasitics            fail    578 nets without parasitics
electrical            fail    22 slew and 8 capacitance misses at ss, one port with no buffer
power, ir             error   the power workload was named without its seed
record                error   no row in runs/signoff.csv yet
====================  ======  ======================================================================

The netlist reader stopped at the first cell that shares its name with a net::

    final.v:83324: ERROR: Cannot add cell `\axi_clock_delay_0' because a signal
    with the same name was already created

The AXI clock delay chain and the scan_en tree gave their nets the names of
their cells. The parasitics check lost the same nets (``axi_clock_delay_0,
scan_enable_tree_1, ...``). Both scripts now name the nets apart.

The electrical misses are hold cells inserted at global route that drive the
long wires to output pins::

    fail slew/func/ss_100C_1v60: 22 pins over; worst phy_tx_data[86] 2.719 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 8 pins over; worst hold26370/X 147.7 fF (at most 81.49)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: phy_open_valid[15]

The power and IR checks need the workload run's full name or the default; the
configuration now leaves it to the default, the run named after the
workload.

Not run to a verdict here: gate simulation of the layout netlist, the
equivalence and RTL checks, structure, crossings, power and static IR drop.
