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
middle band         14616   45.7%       28.7%     7.5%      0.0%        100.0%  H          84.08, 47.03
east column         32376   27.2%       23.1%     3.0%      under 0.1%  133.3%  H          170.15, 84.65
snapshot channels   4599    18.4%       22.0%     0.3%      0.0%        100.0%  H          140.50, 3.13
gaps between pairs  1022    9.0%        7.5%      3.1%      0.0%        100.0%  H          62.42, 2.56
matrix channel      1554    23.7%       24.1%     1.0%      0.0%        87.5%   V          181.55, 85.22
north-west          20520   26.9%       23.8%     1.0%      0.0%        100.0%  H          97.75, 80.66
west column         4047    10.4%       16.4%     0.8%      0.0%        87.5%   V          8.84, 41.33
capture fence       160     5.0%        10.6%     0.0%      0.0%        30.8%   H          3.13, 3.71
whole core          91590   29.7%       22.2%     4.0%      under 0.1%  133.3%  H          170.15, 84.65
==================  ======  ==========  ========  ========  ==========  ======  =========  =============

The same by layer for the whole core. Blocked gcells are those in which the layer keeps no track after
obstructions and the adjustment, such as M2 to M4 over the macros.

=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
layer  direction   capacity (tracks)  wires (tracks)  usage  blocked  over 80%  over 100%   worst   at x, y (um)
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
M2     horizontal  553,422            114,913         20.8%  19.3%    1.2%      0.0%        100.0%  176.41, 4.28
M3     vertical    771,834            223,140         28.9%  18.6%    2.5%      0.0%        100.0%  81.80, 1.99
M4     horizontal  607,959            208,013         34.2%  19.2%    4.1%      0.0%        100.0%  78.38, 1.99
M5     vertical    686,885            128,715         18.7%  0.0%     1.4%      0.0%        100.0%  214.03, 5.98
M6     horizontal  473,692            162,908         34.4%  0.0%     9.0%      under 0.1%  133.3%  170.15, 84.65
M7     vertical    458,409            74,396          16.2%  0.0%     0.7%      0.0%        100.0%  222.01, 8.27
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============

In some gcells (193 on M4) the routed database counts fewer tracks as used than the route without signal nets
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
