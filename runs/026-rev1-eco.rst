026: revision 1 by a metal-only ECO
===================================

Revision 1 makes ``ID[31:24]`` read 01h (Plan, Revision 1). The ECO stage
starts from release 1.0's final DEF, rebuilt from commit 8f62d5e's scripts,
whose digest is the one the clean-checkout build of run 022 gave::

    0ed09658ff0eae5469a9ea0bee6f9d1ca27c24d599e8cbe37e60cdeaf49ce18d  6_final.def

``make rev1-digest-test`` moves ``spare_phy0_21`` by one site in a copy of that
DEF, and the stage stops before it reads the layout::

    rev1 eco: .../digest_test/6_final.def has digest 3673c3b9...7a80, not release 1.0's 0ed09658...ce18d, stopped

First try: the change on met2 and below
---------------------------------------

The stage first took the acknowledge from the bit-0 read data net ahead of
its buffer, which equals the acknowledge while the ID is selected and lies on
li1 to met2. The five touched nets routed with no violation on li1, mcon,
met1, via and met2 alone, adding 905 um, and frozen, equiv, rtl, slack,
antenna, DRC and LVS passed. The electrical check failed::

    slew/func/ss_100C_1v60 fail 3 pins over; worst u_axi_slave._1358_/Y 2.161 ns (at most 1.492), spare_phy0_21/A1 2.161 ns (at most 1.5)
    capacitance/func/ss_100C_1v60 fail 1 pins over; worst u_axi_slave._1358_/Y 60.04 fF (at most 40.29)

That net is driven by an a31oi_1, which cannot carry 300 um of wire to the
spare. Every other net of the acknowledge's polarity near the spare is the
acknowledge register's inv_4 buffer net, which runs on met3, so the stage now
takes that net and routes on li1 to met3. No mask above met3 changes.

The change
----------

::

    [INFO FLW-0986] spare spare_phy0_21, about 722 um from the nets it joins
    [INFO FLW-0990] net spare_phy0_low: 133.38 um on li1 mcon met1 met2 met3 via via2
    [INFO FLW-0990] net u_axi_slave._0487_: 190.55 um on li1 mcon met1 met2 met3 via via2
    [INFO FLW-0990] net net5885: 586.80 um on li1 mcon met1 met2 met3 via via2
    [INFO FLW-0990] net u_axi_slave._0169_: 249.64 um on li1 mcon met1 met2 met3 via via2
    [INFO FLW-0990] net eco_rev1_id_revision: 194.59 um on li1 mcon met1 met2 met3 via via2
    [INFO FLW-0991] touched nets: 607.61 um of wire before, 1354.96 um after, 747.36 um added
    [INFO ANT-0002] Found 0 net violations.

.. image:: rev1-eco.png
   :width: 500
   :alt: The five rerouted nets between the phy 0 spare cluster at the top and the AXI slave's read mux below

5,049 nets near the change were held as fixed wiring while the five nets were
routed, and no fill shape lay in the new wires' way. The stage takes about
3 minutes from the DEF to the GDS, most of it the final report and the stream.

==========================  ==========  ============
Figure                      Try 1       Revision 1
==========================  ==========  ============
Masks changed               5           7
Wire added                  905 um      747 um
Nets rerouted               5           5
Cells added, moved, sized   0           0
Electrical check            fail        pass
==========================  ==========  ============

The equivalence checker proves the ECO netlist equal to the patched RTL
(``make rev1-equivalence``)::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...

Scan shift (8 chains, 10,483 flops), the reset simulation of the patched RTL
and the ECO netlist, the hold share (5.49%) and the cell-list audit of the
ECO layout (0 offenders) pass.
