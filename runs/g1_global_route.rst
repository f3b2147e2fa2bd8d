======================
G1: first global route
======================

G1 ran global routing with timing repair on the clock-tree database C2, on
three threads, in 24 min 44 s. It judges the floorplan and the M7
reservation before detailed routing. No layer overflowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              820949        332684           40.52%             0 /  0 /  0
    M3             1140261        373714           32.77%             0 /  0 /  0
    M4              876548        145948           16.65%             0 /  0 /  0
    M5              878729         47875            5.45%             0 /  0 /  0
    M6              603384         38136            6.32%             0 /  0 /  0
    M7              419527          1894            0.45%             0 /  0 /  0
    Total          4739398        940251           19.84%             0 /  0 /  0

After repair at global-route parasitics, setup WNS at SS is +0.5 ps with TNS
0, and hold at FF is +15.0 ps, with 121,747 instances. M7 carries almost
nothing, since a third of its tracks is reserved and the rest is left to the
power grid's via stacks; M2 and M3 carry most of the demand.

G1 is on the RTL before the lane's area rework, and detailed routing was not
started in this session. The next run repeats the clock tree and global route
on P2 with the clock tree settings of the C1 record, then routes in detail.
