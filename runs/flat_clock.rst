..
   Written by scripts/flat_timing.py (make flat-timing); do not edit.

Flat Clock Arrivals
===================

Late arrivals of the rising clock edge at every register and SRAM clock
pin, from the ``clk`` port, with propagated clocks in the functional mode.
The lane pin column gives the earliest arrival at a leaf pin on the clock
net inside each lane, and the flat rows cover every sink of the clock.

=====  ======  ================  =============  ======  =============  ===========  ===========
Clock  Corner  Group             Lane pin (ps)  Sinks   Earliest (ps)  Latest (ps)  Spread (ps)
=====  ======  ================  =============  ======  =============  ===========  ===========
clk    SS      g_lane[0].u_lane  624.8          22524   1016.8         1361.4       344.6
clk    SS      g_lane[1].u_lane  624.8          22524   1016.8         1361.4       344.6
clk    SS      g_lane[2].u_lane  642.6          22524   1036.4         1381.0       344.6
clk    SS      g_lane[3].u_lane  640.0          22524   1033.2         1377.8       344.6
clk    SS      g_lane[4].u_lane  624.2          22524   1016.3         1360.9       344.6
clk    SS      g_lane[5].u_lane  623.2          22524   1015.0         1359.6       344.6
clk    SS      g_lane[6].u_lane  620.5          22524   1012.4         1357.0       344.6
clk    SS      g_lane[7].u_lane  619.5          22524   1011.2         1355.8       344.6
clk    SS      top                              1933    875.0          1230.5       355.6
clk    SS      flat                             182125  875.0          1381.0       506.0
aclk   SS      top                              133     1078.8         1084.1       5.3
aclk   SS      flat                             133     1078.8         1084.1       5.3
clk    FF      g_lane[0].u_lane  505.1          22524   741.3          1049.3       308.0
clk    FF      g_lane[1].u_lane  505.1          22524   741.3          1049.3       308.0
clk    FF      g_lane[2].u_lane  535.0          22524   772.4          1080.4       308.0
clk    FF      g_lane[3].u_lane  532.3          22524   769.3          1077.3       308.0
clk    FF      g_lane[4].u_lane  492.2          22524   728.4          1036.4       308.0
clk    FF      g_lane[5].u_lane  491.1          22524   727.1          1035.1       308.0
clk    FF      g_lane[6].u_lane  489.1          22524   725.2          1033.2       308.0
clk    FF      g_lane[7].u_lane  488.1          22524   724.0          1032.0       308.0
clk    FF      top                              1933    496.2          906.0        409.9
clk    FF      flat                             182125  496.2          1080.4       584.2
aclk   FF      top                              133     613.0          618.4        5.3
aclk   FF      flat                             133     613.0          618.4        5.3
=====  ======  ================  =============  ======  =============  ===========  ===========
