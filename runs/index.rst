Runs
====

Each row is a flow run that decided something. Placement rows give timing
with ideal clocks and placement parasitics, clock tree rows the flow's own
timing after repair with placement parasitics, and sign-off rows the figures
of ``signoff run``. Setup is at the slow corner, hold at the fast corner.

===== ================================ ============ ======== ======== ========= ======== ================ ====================================
Level Run                              Stage        WNS (ps) TNS (ps) Hold (ps) Overflow Area or note     Record
===== ================================ ============ ======== ======== ========= ======== ================ ====================================
tile  4 lanes, 75.6 um wide            placement    +96.5    0        +14.5     0        5,714 um2        Seed lanes per tile
tile  2 lanes, 64.26 um wide           placement                                         4,033 um2        Placement at two lanes
tile  2 lanes, 63.882 um wide          placement    +65.0    0        +14.4     0        4,036 um2        Placement at two lanes
top   tile stand-in views              placement    +8.7     0                           3,517 um2        SRAM orientation at the top
top   tile's own views                 placement    -129.7   -1,049.0 -12.7              3,622 um2        Placement at two lanes
top   ENABLE copied, pulses registered placement    -17.8    -68.9    -12.7     0        3,536 um2        Placement at two lanes
top   chains stitched, scan pins north placement                                         DPL-0036         Scan stitching and clock trees
tile  first full pass                  sign-off     +5.4     0        +6.2      0        4,469 um2, 0 DRC First full pass
top   SRAMs on the nearest leaf        clock tree                     -280.2             3,817 hold ends  Scan stitching and clock trees
top   SRAM taps by tap arrival         clock tree                     -346.6             chain overshoot  Scan stitching and clock trees
top   chains from one buffer's delay   clock tree   +5.1              -110.8             7,940 hold bufs  First full pass
top   same, after global route         global route                             0                         First full pass
tile  second full pass                 sign-off     +0.8     0        +10.3     0        4,496 um2, 0 DRC Second full pass
top   tree probe, stock settings       clock tree                     -761.7             626 tree cells   Second full pass
top   gates and ports balanced         clock tree   +5.4              -86.3              10,254 hold bufs Second full pass
top   same, after global route         global route                             0        525,375 um       Second full pass
top   second full pass                 sign-off     -101.6   -2,032.0 -97.5     0        4,201 um2        Second full pass
tile  first pass flow, rebuilt         clock tree                                        3,203 hold bufs  Tile hold buffers after the clock tree
top   probe, chains per column         clock tree                     -107.2             1,984 hold ends  Top clock distribution
top   probe, own chains, north clk     clock tree                     -81.5              1,744 hold ends  Top clock distribution
top   third pass, distribution alone   clock tree   +5.3              +0.4               6,723 hold bufs  Top clock distribution
top   same, after global route         global route -8.0              +10.6     0        7,675 hold bufs  Top clock distribution
top   chains by tree, HB cells         clock tree   +5.2              +15.0              2,558 hold bufs  Top clock distribution
top   same, after global route         global route +3.6              +15.0     0        2,859 hold bufs  Top clock distribution
top   same, after detailed route       detail route -25.5    -25.5    -8.1      0        457,926 um       Third full pass
tile  third full pass                  sign-off     +0.8     0        +10.3     0        4,496 um2, 0 DRC Second full pass
top   third full pass                  sign-off     +16.2    0        -7.1      0        3,812 um2, 0 DRC Third full pass
top   ECO, repair on a fresh read      detail route                             0        530 violations   Top ECO after routing
tile  fourth full pass                 sign-off     +3.9     0        +8.7      0        4,495 um2, 0 DRC Fourth full pass
top   fourth pass, leaves moved        clock tree   +5.1              +15.0              2,711 hold bufs  Fourth full pass
top   same, after global route         global route                             0        3,017 hold bufs  Fourth full pass
top   same, ECO extraction             detail route +16.4    0        -1.3      0        457,414 um       Fourth full pass
top   fourth full pass                 sign-off     +16.4    0        -1.1      0        3,870 um2, 0 DRC Fourth full pass
tile  fifth full pass                  sign-off     +3.9     0        +8.7      0        27 checks pass   Fifth full pass
top   fifth pass, leaves split         clock tree   +5.3              +14.9              2,696 hold bufs  Fifth full pass
top   same, after global route         global route -2.1                        0        2,974 hold bufs  Fifth full pass
top   same, ECO extraction             detail route +12.9    0        +2.6      0        24 slew pins     Fifth full pass
tile  sixth full pass                  sign-off     +3.9     0        +8.7      0        27 checks pass   Sixth full pass
top   fanout bound, one repair pass    global route -0.1                        0        2,392 slew pins  Sixth full pass
top   fanout bound, two repair passes  global route +2.0              +14.7     0        3 slew pins      Sixth full pass
top   same, ECO extraction             detail route +13.6    0        -0.2      0        0 slew pins      Sixth full pass
top   sixth full pass                  sign-off     +13.0    0        -0.2      0        4,191 um2, 0 DRC Sixth full pass
top   leaves split by macros           clock tree                                        -62.7 ps spread  Seventh pass of the top
top   same, early parts delayed        clock tree   +5.4              +15.0              2,556 hold bufs  Seventh pass of the top
top   same, after global route         global route -5.4     -17.2              0        2,912 hold bufs  Seventh pass of the top
top   same, ECO with single leaves     detail route +13.6    0        +4.1      0        0 slew pins      Seventh pass of the top
tile  sixth pass, GDS rewritten        sign-off     +3.9     0        +8.7      0        27 checks pass   Seventh pass of the top
top   seventh pass                     sign-off     +18.7    0        +0.9      0        30 checks pass   Seventh pass of the top
tile  release 1.0, clean checkout      sign-off     +5.1     0        +6.8      0        26 checks pass   Release 1.0
top   release 1.0, after GRT           global route -11.1    -26.8              0        2,767 hold bufs  Release 1.0
top   release 1.0, ECO extraction      detail route +15.8    0        +4.2      0        13 swaps         Release 1.0
top   release 1.0, seventh's views     sign-off     +13.9    0        +5.0      0        rebuilt fails    Release 1.0
tile  release 1.0, --release           sign-off     +5.1     0        +6.8      0        28 checks pass   Release 1.0
top   release 1.0, --release, views    sign-off     +13.9    0        +5.0      0        31 checks pass   Release 1.0
top   flat, sign-off's port reference  sign-off     +5.1     0        +0.4      0        check-flat pass  Flat timing against the port registers
top   df5f88e clean build, new machine sign-off     +20.0    0        +4.0      0        rebuilt fails    Build repeatability
top   flat, df5f88e clean build        sign-off     +5.1     0        +0.9      0        check-flat pass  Build repeatability
top   79bc3bc clean build, no ASLR     sign-off     +17.7    0        +5.3      0        rebuilt fails    Build repeatability
tile  3fff9ec clean build (A)          sign-off     not kept          not kept  0        slew FF fails    Build repeatability
tile  588ca5f clean build (B)          sign-off     +4.9     0        +8.5      0        PASS             Build repeatability
top   588ca5f clean build (B)          sign-off     +4.1     0        +1.4      0        PASS             Build repeatability
top   flat, 588ca5f build B            sign-off     +3.5     0        +1.3      0        check-flat pass  Build repeatability
top   x0, margins 15/15, HB after GRT  global route +5.0              +15.0     0        2,822 hold bufs  Release 1.1
top   x1, margins 6/6                  clock tree   +5.4              +6.0               1,293 hold bufs  Release 1.1
top   same                             global route +5.2              +6.0      0        1,417 hold bufs  Release 1.1
top   x2, margins 6/6, SRAM lead 90    global route +5.1              +6.1      0        1,484 hold bufs  Release 1.1
top   same, ECO extraction             detail route +20.0    0        -6.6      0        3 hold misses    Release 1.1
top   x5, as x2, scan by leaf          clock tree   +5.5              +6.0               1,129 hold bufs  Release 1.1
top   same                             global route +5.3              +6.0      0        1,245 hold bufs  Release 1.1
top   x8, as x5, margin 10 after GRT   global route +5.3              +10.0     0        1,322 hold bufs  Release 1.1
top   same, ECO extraction             detail route +18.4    0        -3.4      0        2 hold misses    Release 1.1
top   x9, x8 with hold-aware ECO       detail route +19.7    0        +1.6      0        1,322 hold bufs  Release 1.1
top   x10, x9 with tile input extra    detail route +19.7    0        +1.6      0        flat FF +2.2 ps  Release 1.1
top   repaired RTL, first build        sign-off                       -7.9      0        2 hold misses    RTL repairs after release 1.1
top   tree steps, RVT capture reg      sign-off     +8.8     0        +3.6      0        125.18 mW        RTL repairs after release 1.1
top   power step, tile clock leaves    sign-off     +8.8     0        +2.6      0        125.14 mW        RTL repairs after release 1.1
top   tile input hold ask at GRT       global route                   +10.1     0        1,260 hold cells RTL repairs after release 1.1
top   power step at 60 ps, floor 30    detail route +12.7    0        +2.3      0        7,502 swaps      RTL repairs after release 1.1
top   same, empty build folder         sign-off     +12.7    0        +2.1      0        125.05 mW        RTL repairs after release 1.1
===== ================================ ============ ======== ======== ========= ======== ================ ====================================

The 64.26 um tile was only measured for its utilization (51.39%). Empty
cells were not recorded. Cell areas include taps and exclude macros.
