.. Made by make compact-plan from scripts/plan_budget.py.

=================  =======================================================================  ========  =================  =======  ================  ==============
region             units                                                                    free um2  planned cells um2  density  placed cells um2  placed density
=================  =======================================================================  ========  =================  =======  ================  ==============
west column        capture, FIFO write side, TX ingress, regressor builder                  2354      988                42%      1273              54%
middle band        CMAC units 0 and 1, registers and AHB, scheduler                         5075      3276               65%      3694              73%
centre column      tap bank, adder tree, FIFO read side                                     1903      1351               71%      1390              73%
snapshot channels  snapshot address, write and read registers, matrix and factor registers  1405      1073               76%      870               62%
east band          CMAC units 2 and 3, solver, canceller output                             6307      4750               75%      4285              68%
all regions                                                                                 17044     11438              67%      11512             68%
=================  =======================================================================  ========  =================  =======  ================  ==============
