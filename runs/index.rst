.. ==========================================================================
.. index.rst  Table of implementation runs
.. ==========================================================================

==========================
Hillsborough-WD runs
==========================

Each run that decided something has a record in this folder. The table
below lists them in order. Slack is at the slow corner, in ps, and a dash
marks a figure that the stage does not give.

=============================  ==========  ======  ======  ======  ==========  ======  =========================
Run                            Stage       WNS     TNS     Hold    Overflow    DRC     Area
=============================  ==========  ======  ======  ======  ==========  ======  =========================
``regfile_synth_sizing``       synthesis   --      --      --      --          --      23,993 cells (1 entry)
``regfile_placement``          placement   +170.8  0       --      --          --      20,952 um2 core, 55.6%
``regfile_groute_trial``       groute      -94.3   -835.9  --      7 edges     --      20,952 um2 core
``cluster_placement``          placement   +176.5  0       --      --          --      94,229 um2 die
``cluster_route``              route       -14.6   -14.6   -77.7   0 edges     48      94,229 um2 die
``regfile_route``              route       +137.1  0       +11.9   0 edges     0       22,711 um2 core, 50.6%
``placement_rebuild``          placement   +141.9  0       --      --          --      101,968 um2 die
``full_pass`` (partition)      sign-off    +80.8   0       +12.5   0 edges     0       22,711 um2 core, 50.1%
``full_pass`` (top)            sign-off    +63.7   0       +11.0   0 edges     0       105,012 um2 die
``cluster_ir``                 route       +55.6   0       +9.5    --          0       105,012 um2 die
``flat_timing``                flat        +63.7   0       +9.9    --          --      105,012 um2 die
``regfile_closure``            route       +65.2   0       +7.5    0 edges     0       21,616 um2 core, 54.8%
``closure`` (partition)        sign-off    +80.8   0       +6.6    0 edges     0       21,616 um2 core, 54.8%
``closure`` (top)              sign-off    +54.6   0       +11.3   0 edges     0       100,072 um2 die
``regfile_closure`` (third)    groute      --      --      --      55 edges    --      21,416 um2 core, 56.0%
``release`` (partition)        sign-off    +100.4  0       +5.1    0 edges     0       21,616 um2 core, 55.5%
``release`` (top)              sign-off    +105.7  0       +9.5    0 edges     0       100,072 um2 die
``regfile_macro_grid``         sign-off    +97.7   0       +7.3    0 edges     0       21,616 um2 core, 5-cut vias
``cluster_clock_lead`` (C)     route       --      --      --      0 edges     0       100,072 um2 die
``release`` 1.1 (partition)    sign-off    +18.0   0       +6.6    0 edges     0       21,616 um2 core, 55.5%
``release`` 1.1 (top)          sign-off    +46.8    0       +12.6     0 edges     0       100,072 um2 die
``regfile_route_eco`` (B)      sign-off    +107.3  0       +6.3    0 edges     0       21,616 um2 core, trial
``release`` 1.2 (partition)    sign-off    +101.3  0       +6.5    0 edges     0       21,616 um2 core, 55.5%
``release`` 1.2 (top)          sign-off    +100.4  0       +5.8    0 edges     0       100,072 um2 die
``regfile_route_eco`` (D)      route ECO   +77.6   0       +6.6    --          0       21,616 um2 core, trial
``regfile_macro_slew`` (F)     groute      +59.0   0       +6.3    4 edges     --      21,616 um2 core, 59.3%
``regfile_macro_slew`` (run)   route       --      --      --      4 edges     5,493   21,616 um2 core, stopped
``regfile_macro_slew`` (O)     route       -150.6  -876.6  --      9 edges     50,093  21,616 um2 core, stopped
``regfile_macro_slew`` (P)     route       --      --      --      61 edges    71,395  21,616 um2 core, stopped
``regfile_macro_slew`` (S')    route       -1.1    -1.1    --      0 edges     4,155   21,616 um2 core, ended
``regfile_macro_slew`` (W)     route       -69.1   -540.0  --      3 edges     11,418  21,955 um2 core, stopped
``regfile_macro_slew`` (Z5)    route       +67.2   0       --      0 edges     2,694   21,616 um2 core, stopped
``regfile_macro_slew`` (Z8)    route ECO   +70.7   0       +8.0    0 edges     0       21,623 um2 core
``release`` 1.3 (partition)    sign-off    +88.1   0       +7.7    0 edges     0       21,623 um2 core, 57.9%
``release`` 1.3 (top)          sign-off    +85.8   0       +10.8   0 edges     0       100,072 um2 die
``release`` 1.4 (partition)    sign-off    +88.1   0       +7.7    0 edges     0       21,623 um2 core, 57.9%
``release`` 1.4 (top)          sign-off    +84.7   0       +4.1    0 edges     0       100,072 um2 die
``release`` (10b10ba bench)    gatesim     --      --      --      --          --      24 of 24 at each level
=============================  ==========  ======  ======  ======  ==========  ======  =========================
