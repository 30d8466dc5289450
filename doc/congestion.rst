.. Made by make congestion-map from scripts/congestion_map.py.

Congestion of the global routes
===============================

The global routes of im2c (5_1_grt.odb) are set against the router's adjusted capacity in each of 437 x 218
gcells of 0.57 um. The database keeps the track count of a gcell as its capacity, and its usage counts the
tracks that obstructions (macros, power grid) and the 25% layer adjustment block as well as the wires. We
route the same layout again without its signal nets to find the blocked tracks. The adjusted capacity is the
track count less those, and the usage is the wires alone, so a gcell over 100% is one where the router
overflows.

The horizontal usage is the sum of the wires over the sum of the adjusted capacity on M2, M4, M6, and the
vertical usage the same on M3, M5, M7. A gcell belongs to a region when its centre lies in one of the region's
boxes. It counts as over 80% or over 100% when either direction is, and its worse direction makes the worst
gcell of a region.

==================  ======  ==========  ========  ========  ==========  ======  =========  =============
region              gcells  horizontal  vertical  over 80%  over 100%   worst   direction  at x, y (um)
==================  ======  ==========  ========  ========  ==========  ======  =========  =============
middle band         14616   46.1%       28.2%     9.1%      0.1%        105.6%  H          89.20, 53.30
east column         32376   26.8%       19.3%     4.2%      under 0.1%  133.3%  H          170.15, 82.37
snapshot channels   4599    19.4%       23.5%     1.1%      0.0%        100.0%  H          140.50, 3.13
gaps between pairs  1022    8.7%        5.7%      2.5%      0.0%        100.0%  H          62.42, 2.56
matrix channel      1554    24.0%       27.6%     1.2%      0.0%        87.5%   V          181.55, 81.22
north-west          20520   29.3%       21.3%     2.6%      0.0%        100.0%  H          105.73, 80.09
west column         4047    8.4%        11.4%     0.6%      0.0%        87.5%   V          8.84, 51.02
capture fence       160     5.6%        12.4%     0.0%      0.0%        33.3%   V          4.28, 8.27
whole core          91590   30.4%       20.0%     5.3%      under 0.1%  133.3%  H          170.15, 82.37
==================  ======  ==========  ========  ========  ==========  ======  =========  =============

The same by layer for the whole core. Blocked gcells are those in which the layer keeps no track after
obstructions and the adjustment, such as M2 to M4 over the macros.

=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  ============
layer  direction   capacity (tracks)  wires (tracks)  usage  blocked  over 80%  over 100%   worst   at x, y (um)
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  ============
M2     horizontal  553,828            120,482         21.8%  19.3%    2.1%      under 0.1%  111.1%  86.92, 57.28
M3     vertical    771,834            202,126         26.2%  18.6%    2.2%      0.0%        100.0%  81.80, 1.99
M4     horizontal  607,952            213,122         35.1%  19.2%    5.2%      under 0.1%  116.7%  76.09, 61.84
M5     vertical    686,885            114,642         16.7%  0.0%     1.2%      0.0%        100.0%  38.47, 2.56
M6     horizontal  473,692            163,244         34.5%  0.0%     9.9%      under 0.1%  133.3%  84.08, 48.17
M7     vertical    458,409            66,047          14.4%  0.0%     0.5%      0.0%        100.0%  82.37, 8.84
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  ============

In some gcells (197 on M4) the routed database counts fewer tracks as used than the route without signal nets
blocks. There we take the whole usage as blocked, so these gcells show no wires on that layer and a track or
two more capacity than the route without nets leaves.

The regions, in um:

==================  ==================  =================
region              x                   y
==================  ==================  =================
middle band         13.000 to 157.000   46.000 to 79.000
east column         160.000 to 247.000  1.890 to 122.850
snapshot channels   29.788 to 41.796    2.000 to 44.000
snapshot channels   79.252 to 91.206    2.000 to 44.000
snapshot channels   128.662 to 140.670  2.000 to 44.000
gaps between pairs  58.516 to 62.532    2.000 to 44.000
gaps between pairs  107.926 to 111.942  2.000 to 44.000
matrix channel      172.726 to 184.734  80.800 to 122.850
north-west          2.000 to 156.000    80.000 to 122.850
west column         2.000 to 13.000     1.890 to 122.850
capture fence       1.998 to 5.022      1.890 to 19.980
==================  ==================  =================

.. figure:: congestion.png

   The worse of horizontal and vertical usage in each gcell, with the macros in grey and the regions outlined and
   numbered as in the key.
