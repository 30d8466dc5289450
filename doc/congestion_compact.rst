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
middle band         15618   47.5%       38.1%     9.9%      0.1%        107.7%  H          105.73, 64.12
east band           19550   34.8%       25.4%     2.3%      0.0%        100.0%  H          178.69, 4.28
centre column       5760    45.9%       35.9%     5.3%      0.0%        100.0%  H          124.55, 4.28
snapshot channels   6216    21.6%       26.5%     1.6%      0.0%        100.0%  H          41.33, 17.95
gaps between pairs  1036    9.8%        1.5%      3.8%      0.0%        100.0%  H          62.42, 2.56
west column         7098    17.6%       24.9%     2.0%      0.0%        100.0%  V          8.27, 42.47
capture fence       160     6.4%        11.7%     0.0%      0.0%        42.9%   V          3.13, 14.54
whole core          74688   34.7%       25.6%     5.6%      under 0.1%  133.3%  H          105.73, 37.33
==================  ======  ==========  ========  ========  ==========  ======  =========  =============

The same by layer for the whole core. Blocked gcells are those in which the layer keeps no track after
obstructions and the adjustment, such as M2 to M4 over the macros.

=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
layer  direction   capacity (tracks)  wires (tracks)  usage  blocked  over 80%  over 100%   worst   at x, y (um)
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============
M2     horizontal  401,964            102,295         25.4%  23.7%    2.2%      0.0%        100.0%  130.81, 2.56
M3     vertical    596,357            197,556         33.1%  22.9%    3.7%      under 0.1%  120.0%  68.12, 59.00
M4     horizontal  469,902            189,674         40.4%  23.6%    6.2%      under 0.1%  114.3%  105.73, 64.12
M5     vertical    561,895            121,885         21.7%  0.0%     2.6%      0.0%        100.0%  130.25, 1.99
M6     horizontal  389,726            146,152         37.5%  0.0%     11.4%     under 0.1%  133.3%  105.73, 37.33
M7     vertical    374,256            72,477          19.4%  0.0%     1.7%      0.0%        100.0%  37.91, 19.66
=====  ==========  =================  ==============  =====  =======  ========  ==========  ======  =============

In some gcells (164 on M4) the routed database counts fewer tracks as used than the route without signal nets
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
