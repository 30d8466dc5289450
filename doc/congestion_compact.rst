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
middle band         15618   44.4%       29.3%     5.6%      0.0%        100.0%  H          73.25, 48.17
east band           19550   38.3%       30.5%     7.0%      under 0.1%  107.7%  H          157.03, 61.28
centre column       5760    48.1%       42.5%     18.8%     0.8%        111.1%  H          124.55, 44.17
snapshot channels   6216    21.1%       25.5%     1.2%      0.0%        100.0%  H          90.91, 21.95
gaps between pairs  1036    6.2%        0.4%      1.7%      0.0%        100.0%  H          62.42, 2.56
west column         7098    21.9%       26.9%     1.6%      0.0%        96.2%   V          9.40, 43.03
capture fence       160     7.2%        26.6%     0.0%      0.0%        80.0%   V          3.71, 19.66
whole core          74688   35.6%       25.6%     6.9%      0.1%        133.3%  H          105.73, 28.79
==================  ======  ==========  ========  ========  ==========  ======  =========  =============

The same by layer for the whole core. Blocked gcells are those in which the layer keeps no track after
obstructions and the adjustment, such as M2 to M4 over the macros.

=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
layer  direction   capacity (tracks)  wires (tracks)  usage  blocked  over 80%  over 100%   worst   at x, y (um)
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
M2     horizontal  402,132            104,680         26.0%  23.7%    2.9%      under 0.1%  111.1%  124.55, 44.17
M3     vertical    596,357            200,951         33.7%  22.9%    4.1%      under 0.1%  120.0%  130.25, 32.78
M4     horizontal  469,928            195,726         41.7%  23.5%    7.4%      under 0.1%  116.7%  121.69, 56.14
M5     vertical    561,895            121,412         21.6%  0.0%     2.9%      0.0%        100.0%  38.47, 3.13
M6     horizontal  389,726            148,845         38.2%  0.0%     12.3%     0.1%        133.3%  105.73, 28.79
M7     vertical    374,256            70,291          18.8%  0.0%     1.9%      0.0%        100.0%  85.78, 13.96
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============

In some gcells (185 on M4) the routed database counts fewer tracks as used than the route without signal nets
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
