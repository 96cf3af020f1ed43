020: hand-off views
===================

The views were built by ``make handoff`` from a layout rebuilt in this tree
with ``make gds NUM_CORES=4`` (6_final.def, SHA-256 beginning 3f00642aacf7).
The whole sign-off is the lead's to run, so the parasitics came from the
command's slack group alone::

    signoff run signoff/sas_ecm.toml --only slack --out build/so-handoff -j 4
    PASS  slack        42 of 42 items passed, 284 s
    figures: period_ns=12.5 setup_slack_ns=0.29625 hold_slack_ns=0.12149

These are run 015's slacks. That run's verdict is SIGNOFF PARTIAL and it read
no GDS, so the target ran with the run folder set to ``build/so-handoff``
and ``SIGNOFF_VERDICTS="PASS PARTIAL"``, and the GDS was checked only against
the flow's file. ``make handoff`` took 3 min 45 s at 4 threads (3 min 21 s on
the first run), of which the two timer sessions on the netlist and SPEF took
about a minute each.

Views
-----

============================  ===========  ==============================================
File                          Bytes        Source
============================  ===========  ==============================================
sas_ecm.gds                   192,377,282  6_final.gds, the merged and filled stream
sas_ecm.lef                   2,512,238    write_abstract_lef -bloat_occupied_layers
sas_ecm.v                     15,491,061   write_verilog, physical-only cells removed
sas_ecm.pg.v                  58,344,595   write_verilog -include_pwr_gnd
sas_ecm.ss_100C_1v60.lib      10,967,845   write_timing_model, slow corner alone
sas_ecm.ff_n40C_1v95.lib      12,936,785   write_timing_model, fast corner alone
sas_ecm.ss_100C_1v60.spef     151,751,652  sign-off's extraction
sas_ecm.ff_n40C_1v95.spef     146,288,157  sign-off's extraction
sas_ecm.func.sdc              2,294,936    write_sdc after func.sdc on the built tree
sas_ecm.shift.sdc             2,294,953    write_sdc after shift.sdc on the built tree
============================  ===========  ==============================================

The netlist without supply pins is the same size as the one that sign-off
writes from the DEF, and differs from it only in the order of declarations
and in line breaks.
The models' clock tree path at ``clk`` (zero input slew) is 6.04 ns slow and
2.07 ns fast. The SDC files name ``u_datapath.receive[0].pair[0]$_DFF_P_/CLK``
(core_clk) and ``u_axi_slave.data_q[5]$_DFF_P_/CLK`` (axi_clk) as reference
pins, where sign-off chose ``u_datapath.transmit[14].pair[3]`` at the slow
corner and ``u_cm.ingress[10].open_ingress.wait_time[4]`` at the fast one. None
holds a path of this machine or a call of the arrival procedures.

Read-back
---------

The abstract and the netlist with supply pins were linked in a new openroad
database, the two models timed in sta through a wrapper that instantiates the
block, and the netlist without supply pins timed in sta with each mode's SDC
and both SPEF files::

    abstract: 2691.0 x 1794.0 um, 4596 pins, obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
    abstract: 1389 shapes on the north met2
    abstract: 65 shapes on the top met5
    netlist: 462639 instances, 4596 ports, linked against the abstract's pins
    model: sas_ecm, 3088 inputs, 1506 outputs, 9069 arc sets
    model: ss_100C_1v60, clock to output 10.113 ns at most, ...
    model: ff_n40C_1v95, clock to output 3.389 ns at most, ...
    Found 478 unannotated drivers.
    timing: func setup at ss_100C_1v60, worst slack 0.296 ns, 0.296 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.121 ns, 0.121 ns at sign-off
    timing: shift setup at ss_100C_1v60, worst slack 9.691 ns, 9.691 ns at sign-off
    timing: shift hold at ff_n40C_1v95, worst slack 0.121 ns, 0.121 ns at sign-off

The pins lie on the north and south edges on met2 and met4, and on the west
and east edges on met3, with VDD and VSS on met5. The 478 drivers without
parasitics are unread inputs, the outputs of antenna load cells and tie cells,
none of which drives a wire. Every slack of both modes at both corners was
within 1 ps of the run's.

Failures seen
-------------

Each check was run once on a bad input.

===========================================  ==================================================================
Input                                        Result
===========================================  ==================================================================
sign-off folder without ff_n40C_1v95.spef    ``FAIL no parasitics at build/so-missing/parasitics/ff_n40C_1v95.spef``
no run in build/signoff/sas_ecm              ``sign-off: no report in .../build/signoff/sas_ecm, failed``
verdict PARTIAL with the default PASS        ``FAIL the verdict is PARTIAL, not PASS``
report with another DEF checksum             ``FAIL .../6_final.def has changed since the run``
abstract without its VDD pin                 ``FAIL VDD has no pin in the abstract`` and two more
slow model given as the fast one             ``FAIL clock to output is no shorter at ff_n40C_1v95 than at ss_100C_1v60``
the two corners' SPEF files swapped          ``FAIL setup slack at ss_100C_1v60 differs from sign-off's`` and two more
func.sdc itself in place of a written SDC    the path and arrival check names lines 38 to 58
===========================================  ==================================================================

A fast model written with both corners loaded could not stand in for the last
case. The router refuses write_timing_model without ``-corner`` there
(STA-0103), and with ``-corner ff_n40C_1v95`` it gave the same 3.389 ns as
the fast session alone.

Unchecked
---------

- ``make handoff`` has not run on a whole sign-off run's folder, and so has
  not compared the GDS with a checksum that sign-off recorded.
- The GDS was compared byte for byte with the flow's file and not read by a
  stream tool.
- The SDC files were read only with the block's netlist. The models were not
  timed with a top's constraints.
- The hold at ff_n40C_1v95 in the model session without drivers read -0.01 ns
  at ``s_axi_wdata[7]``, because the inputs then switch with no slew. That
  session only writes the model, and the chip's drivers stand in at the top.
