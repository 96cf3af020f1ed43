034: power breakdown of release 2.0
===================================

Release 2.0 draws 143.61 mW on the sign-off workload (test=workload, seed=1)
at tt_025C_1v80, of which the sign-off gives 15.24 mW as clock power. We split
that total by class and by unit with ``make power-breakdown``, which reads the
power run of the sign-off in Runs, 032 and repeats that run once in the timer
for the flops' clock pins. The sign-off command itself was not run again::

    make power-breakdown POWER_RUN_DIR=<sign-off run of Runs, 032> CLOCK_POWER_LIMIT_MW=16

The run takes about 80 seconds, most of it the timer session.

What the sign-off's clock power counts
--------------------------------------

The sign-off's power check adds up each instance's whole power (internal,
switching and leakage) by group. Its clocks session puts an instance in the
clock group when one of its outputs carries a clock, and every register of
``all_registers`` in the sequential group. Macros are a group of their own,
and the rest is combinational. On this layout the clock group is exactly the
2,435 tree cells and clock gates:

- 2,144 clkbuf cells of the two trees, and the clock port buffer,
- 50 port clock delay buffers, the 14 cells of the AXI delay chain and the
  6 AXI trim buffers,
- 220 sdlclkp clock gates.

The timer gives a net's switching power to its driver, so the 15.24 mW
includes charging the clock wires and every clock pin on them (flops, gates
and SRAMs). It does not include the flops' own internal power at their clock
pins, which is in the sequential group. The clock power is therefore classes
1 and 2 below with their leakage (0.02 uW), and class 3 comes on top of it.
Counted that way the clocks take 28.06 mW, 19.5% of the total.

Method
------

- Classes 1, 2 and 4 to 7 are sums over the instance table of the power run
  (instances.tsv) with the groups of its clocks session (clocks.log).
  Classes 1 to 6 are internal plus switching power, and all leakage is
  class 7.
- Class 3 repeats the power session in OpenSTA with the run's own libraries,
  layout, parasitics, port loads and activity file, then sets the toggle rate
  of every flop pin but CLK to zero at its annotated duty. What is left of
  each flop's internal power is its CLK pin's Liberty table at that pin's
  slew times the annotated clock rate. Before the change the session gives
  the flops 15.0345 mW of internal power, as the instance table does to the
  last digit.
- Hold buffers are the cells named hold and a number, as ``make hold-area``
  counts them: 5,860, the count of Runs, 032.
- The SRAMs have 24.546 mW from their Liberty view and 5.0 mW each from
  power.macro_mw in the sign-off limits, which the sign-off adds to every
  copy.
- The script fails when a report or figure is missing, a line does not parse,
  the classes miss power_mw by more than 0.5%, or its own sums of the
  clock, sequential, combinational and macro groups and of leakage miss the
  report's figures by more than 0.5%.

By class
--------

==================================  ========  ======  ===================================================
Class                               mW        Share   Source
==================================  ========  ======  ===================================================
1 Clock buffers and inverters       14.521    10.11%  instances.tsv, clock group less the gates
2 Clock gates                       0.717     0.50%   instances.tsv, clock group, sdlclkp cells
3 Register clock pins               12.823    8.93%   timer session repeated, clock pin alone
4 Hold buffers                      1.658     1.15%   instances.tsv, 5,860 cells named hold<n>
5 Other logic                       49.271    34.31%  instances.tsv less class 3
6 SRAMs                             64.546    44.94%  instances.tsv (24.546) and power.macro_mw (40.000)
7 Leakage                           0.076     0.05%   instances.tsv, leakage of every instance
Sum                                 143.612           power_mw in report.json, 143.612
==================================  ========  ======  ===================================================

The residual against power_mw is +3.5e-7 mW. Class 1 is 5.89 mW of internal
and 8.63 mW of switching power, and most of the latter is the load of the
clock nets. Class 5 holds the sequential group's 19.61 mW less class 3 and
leakage, and the combinational group less the hold buffers.

By unit
-------

Instance names keep the RTL hierarchy, so a prefix gives the unit. The
19,553 cells that the flow added without one (port buffers, repair buffers
named rebuffer and a number) go to the unit of the cells that drive them, or,
when their input comes from a port, to the unit of the cells they drive.
Unit totals are whole power, leakage and the SRAMs' stated power included.

==============================  ======  ========  ======  ==========  ===========
Unit                            Copies  mW        Share   Clock pins  Traced
==============================  ======  ========  ======  ==========  ===========
Rate-match buffers              4       65.911    45.89%  1.246       0.005
Stream registers and crossbar   1       48.933    34.07%  6.187       32.727
Group arbiters                  4       3.324     2.31%   2.715       0.289
Partial-pathway trackers        4       0.104     0.07%   0.102       0.000
OPEN ingress                    16      1.027     0.72%   0.408       0.552
Connection table                1       0.984     0.69%   0.967       0.015
Connection manager, shared      1       0.750     0.52%   0.311       0.306
Register file                   1       0.140     0.10%   0.138       0.002
AXI4-Lite slave                 1       0.044     0.03%   0.012       0.025
Pass-through                    1       5.264     3.67%   0.513       4.390
Top and resets                  1       0.070     0.05%   0.065       0.002
Clock tree                              15.239    10.61%
Hold buffers                            1.658     1.15%
Spares                                  0.159     0.11%   0.159
Unassigned                              0.006     0.00%
Sum                                     143.612
==============================  ======  ========  ======  ==========  ===========

Clock pins is class 3 within the unit, and traced is the power of the cells
placed in the unit by their connections. Both are part of the unit's total.
The eight SRAMs are 64.62 mW of the rate-match buffers, whose logic takes
1.29 mW (16.48 mW for each buffer). The crossbar's repair buffers carry most
of its power. The pass-through's is mostly the buffers that the flow added on its
161-bit bus. The clock gates stay with the clock tree, so that the tree's row is the
sign-off's clock power. Fill and tap cells, the antenna diodes on port and
clock nets and 29 buffers that reach no unit's cell are unassigned. The CSV also has each copy of a unit.

The clock tree bound
--------------------

The target fails when the clock tree power, the sign-off's clock group,
exceeds ``CLOCK_POWER_LIMIT_MW`` (13.0 mW unless given). Release 2.0 fails at
the default::

    clock tree: tree cells 14.521 + gates 0.717 + their leakage 0.02 uW, clock_power_mw 15.239
    clock tree power: 15.24 mW (limit 13 mW), failed

and passes with ``CLOCK_POWER_LIMIT_MW=16``.

``make power-breakdown-test`` gives the target two copies of the power run,
one whose instance table is cut inside a line and one whose report has no
power_mw. Both are refused::

    power breakdown: .../cut/power/instances.tsv ends inside line 16708, failed
    power breakdown: .../no_total/report.json has no power_mw, failed
    power breakdown test: the cut table and the missing total were refused, passed

A table cut at a line end was refused too, because 12,978 instances of the
clocks session were then missing from it.

Not checked
-----------

- Glitch power. The activity comes from a simulation without cell delays, as
  the sign-off notes.
- The SRAM figure, which rests on the kit's Liberty view and the stated
  5 mW a copy.
- The output power that a clock edge causes when a flop's Q changes. It is
  counted in class 5, because it follows the data.
- The unit of each traced cell, which follows the rule above and was not
  compared with the synthesized netlist.
- Other corners and the shift mode. CI does not run the target, because it
  needs a whole sign-off run.
