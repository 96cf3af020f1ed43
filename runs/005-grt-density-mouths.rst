005: placement density and gap mouths
=====================================

The layout picture after run 004 showed the cells packed into the middle of
the channel at the placement density of 0.50, with the bands west of the
channel almost empty. We tried three changes, each judged at global route,
and kept none of them.

- A density of 0.38 with soft blockages reaching 40 um out of every gap
  between SRAMs into the channel spread the cells over the bands, but the
  congestion moved to the south-west corner of the lower east SRAM, where
  the rate-match logic of group 1 gathers at the macro pins, and to the
  south band.
- The gap blockages alone, at 0.50, gave twice the overflow of run 004.
  The router's rounds also end at the first round that gains nothing, so
  ``-congestion_iterations 100`` changed little.
- Adjustments of 0.35 on met1 and 0.25 on met2 dropped the router's
  fallback of off-track wires on met3 and met4, and the router's estimate of the
  die above what detailed routing can fill rose to 19.6%.

=======================  ========  ===============  ==========  ============
Figure                   run 004   0.38 and mouths  mouths      met1/2 eased
=======================  ========  ===============  ==========  ============
overflow (tracks)        3,712     4,786            7,768       6,041
tightest area            110%      111%             105%        116%
die above 100%           0.5%      0.5%             1.1%        19.6%
=======================  ========  ===============  ==========  ============

The floorplan and settings of run 004 stay. Detailed routing was started
from them with 4,149 tracks of overflow against the adjusted capacity and
no gcell edge short of tracks (run 006).
