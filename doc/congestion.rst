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
middle band         14616   48.4%       32.1%     6.6%      under 0.1%  105.9%  H          116.56, 70.97
east column         32376   27.2%       22.9%     1.8%      0.0%        100.0%  H          184.40, 47.03
snapshot channels   4599    19.0%       27.1%     3.1%      0.0%        100.0%  H          140.50, 2.56
gaps between pairs  1022    6.9%        1.4%      2.6%      0.0%        100.0%  H          62.42, 2.56
matrix channel      1554    19.6%       23.4%     0.3%      0.0%        81.8%   V          178.69, 88.06
north-west          20520   25.9%       21.5%     0.9%      0.0%        100.0%  H          122.27, 80.09
west column         4047    8.6%        10.6%     0.3%      0.0%        100.0%  V          5.98, 72.67
capture fence       160     5.6%        10.7%     0.0%      0.0%        42.9%   V          3.13, 10.54
whole core          91590   29.6%       21.9%     3.1%      under 0.1%  105.9%  H          116.56, 70.97
==================  ======  ==========  ========  ========  ==========  ======  =========  =============

The same by layer for the whole core. Blocked gcells are those in which the layer keeps no track after
obstructions and the adjustment, such as M2 to M4 over the macros.

=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
layer  direction   capacity (tracks)  wires (tracks)  usage  blocked  over 80%  over 100%   worst   at x, y (um)
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
M2     horizontal  552,416            118,248         21.4%  19.3%    1.2%      0.0%        100.0%  36.19, 3.13
M3     vertical    771,834            223,729         29.0%  18.6%    2.6%      0.0%        100.0%  38.47, 3.71
M4     horizontal  607,985            210,997         34.7%  19.2%    4.7%      0.0%        100.0%  58.42, 1.99
M5     vertical    686,885            124,437         18.1%  0.0%     1.6%      0.0%        100.0%  38.47, 3.13
M6     horizontal  473,692            154,304         32.6%  0.0%     8.5%      under 0.1%  133.3%  197.50, 62.42
M7     vertical    458,409            72,189          15.7%  0.0%     0.9%      0.0%        100.0%  82.37, 7.70
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============

In some gcells (225 on M4) the routed database counts fewer tracks as used than the route without signal nets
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
