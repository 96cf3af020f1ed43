010: global route overflow left as it is
========================================

Global routing still ends with overflow against the adjusted capacity, and
every gcell edge keeps free tracks. Most of it is vertical, on met2, at the
east edge of the top SRAM pair and along the west side of the east column,
where the logic of groups 0 and 1 meets the macro pins. Detailed routing of
the same guides finished with no violation in every run here.

We tried three changes on the clock tree database of run 007, each judged by
global routing alone:

=========================================  ========  =============  ==============
Setting                                    overflow  tightest area  die over 100%
=========================================  ========  =============  ==============
met1 0.45, met2 0.35, met3 and met4 0.1    4,227     105%           0.6%
met2 at 0.25                               1,711     110%           3.9%
met3 and met4 at 0                         7,549     113%           3.3%
routing without slack weights              4,013     105%           0.6%
=========================================  ========  =============  ==============

A lower met2 adjustment only counts more of the same tracks as free. The
router's own estimate of what detailed routing can fill got worse with it, as
it did in run 005, so it is not a cure. Routing without slack weights gained
5% and would lengthen the late nets. None of these comes near zero, and we
keep the settings of run 004.

The overflow moves with small changes of the netlist. The final run of record
007, whose tree differs only at the SRAM clock leaves, started global routing
at 3,556 tracks and ended its repairs at 3,072, against 4,227 and 3,815 in the
run before it.
