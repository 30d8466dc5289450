.. Made by make congestion-map from scripts/congestion_map.py.

Congestion of the global routes
===============================

The global routes of im2c (5_1_grt.odb) are set against the router's adjusted capacity in each of 396 x 198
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
middle band         15618   44.9%       28.8%     6.9%      0.2%        120.0%  H          97.19, 51.58
east band           19550   38.2%       29.7%     5.3%      under 0.1%  106.2%  H          159.31, 50.44
centre column       5760    47.0%       38.6%     18.2%     0.3%        105.6%  H          126.83, 45.89
snapshot channels   6216    19.7%       25.6%     1.7%      0.0%        100.0%  H          90.91, 39.61
gaps between pairs  1036    5.9%        1.0%      1.8%      0.0%        100.0%  H          62.42, 3.71
west column         7098    21.5%       26.6%     2.7%      0.0%        100.0%  V          3.71, 21.38
capture fence       160     9.7%        38.5%     3.1%      0.0%        85.7%   V          3.13, 18.52
whole core          74688   34.9%       25.1%     6.7%      0.1%        133.3%  H          105.73, 31.07
==================  ======  ==========  ========  ========  ==========  ======  =========  =============

The same by layer for the whole core. Blocked gcells are those in which the layer keeps no track after
obstructions and the adjustment, such as M2 to M4 over the macros.

=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
layer  direction   capacity (tracks)  wires (tracks)  usage  blocked  over 80%  over 100%   worst   at x, y (um)
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
M2     horizontal  402,063            101,104         25.1%  23.7%    2.9%      under 0.1%  133.3%  97.19, 53.86
M3     vertical    596,357            194,595         32.6%  22.9%    3.8%      0.0%        100.0%  38.47, 1.99
M4     horizontal  469,913            195,092         41.5%  23.6%    7.5%      under 0.1%  116.7%  126.83, 45.89
M5     vertical    561,895            119,312         21.2%  0.0%     2.6%      0.0%        100.0%  81.80, 1.99
M6     horizontal  389,726            143,970         36.9%  0.0%     12.2%     0.1%        133.3%  105.73, 31.07
M7     vertical    374,256            70,163          18.7%  0.0%     1.8%      0.0%        100.0%  88.06, 13.96
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============

In some gcells (184 on M4) the routed database counts fewer tracks as used than the route without signal nets
blocks. There we take the whole usage as blocked, so these gcells show no wires on that layer and a track or
two more capacity than the route without nets leaves.

The regions, in um:

==================  ==================  =================
region              x                   y
==================  ==================  =================
middle band         32.000 to 109.926   46.000 to 111.240
east band           127.330 to 224.262  1.890 to 67.216
centre column       109.926 to 127.330  1.890 to 111.240
snapshot channels   29.788 to 41.796    1.890 to 44.000
snapshot channels   79.252 to 91.206    1.890 to 44.000
snapshot channels   146.050 to 158.058  69.216 to 111.240
snapshot channels   195.514 to 207.468  69.216 to 111.240
gaps between pairs  58.516 to 62.532    1.890 to 44.000
gaps between pairs  174.778 to 178.794  69.216 to 111.240
west column         1.998 to 32.000     46.000 to 111.240
west column         1.998 to 11.068     1.890 to 46.000
capture fence       1.998 to 5.022      1.890 to 19.980
==================  ==================  =================

.. figure:: congestion_compact.png

   The worse of horizontal and vertical usage in each gcell, with the macros in grey and the regions outlined and
   numbered as in the key.
