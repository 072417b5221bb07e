Runs
====

One row for each run that reached a stage worth recording. Slack and hold are at the slow corner with 5%
derates and 28/8 ps uncertainty, from the flow's own timer unless the source says sign-off. Records of the
runs that decided something are in this folder, named by date and subject.

.. table:: Run table

   ===========  =====================================  ===============  ==========  ==========  =========  ===========================  ======  ===========  ==================================
   Level        Run                                    Stage reached    WNS (ps)    TNS (ps)    Hold (ps)  Overflow                     DRC     Area (um2)   Record
   ===========  =====================================  ===============  ==========  ==========  =========  ===========================  ======  ===========  ==================================
   rxb_top      NUM_VC trial at 6, 8, 12               synthesis        -263 (6)    --          --         --                           --      --           2026-12-20-num-vc-trial
   rxb_bank     first flow, grouped pins               global route     +7.1        0           +14.1      39,714                       --      9,777        2026-12-20-bank-congestion
   rxb_bank     pins per word, 38 um channels          global route     --          --          --         50,072                       --      --           2026-12-20-bank-congestion
   rxb_bank     stations fenced, port-buffer strip     global route     -70         --          +4         2,305                        --      --           2026-12-20-bank-congestion
   rxb_bank     south band 19.98 um                    detailed route   +37.4       0           +15.1      832 (free tracks)            1,724   9,941        2026-12-20-bank-congestion
   rxb_bank     all bus pins on M5                     detailed route   +8.8        0           +11.4      545 (free tracks)            2       9,796        2026-12-20-bank-congestion
   rxb_bank     hold stage, extracted wires            final            +8.7        0           +26.3      164 to 3,114 (free tracks)   0       10,259       2026-12-20-bank-signoff
   rxb_bank     input buffers at south pins, leaves    final            +10.1       0           +33.8      112 (free tracks)            0       10,201       2026-12-20-bank-signoff
   rxb_top      run 2, first full pass                 global route     -127        -233,000    +14        none over real capacity      --      9,330        2026-12-20-top-first-pass
   rxb_top      run 3, partitions on tracks            global route     -150        -162,000    +16        none over real capacity      --      10,627       2026-12-20-top-first-pass
   rxb_top      run 4, north end 70 um                 final            -113        -153,000    +25        13 edges (free tracks)       0       10,010       2026-12-20-top-routed
   rxb_top      run 5, committed RTL 433596b           final            -89         -25,343     +32        --                           0       --           2026-12-20-top-routed
   rxb_top      run 7, output ring, two outcomes       final            -32.6       -882        +31.9      --                           0       --           2026-12-20-top-closure
   rxb_top      run 8, enable clock gates (x1)         final            -35.0       -4,905      +35.9      --                           0       --           2026-12-20-top-closure
   rxb_top      run 9, gates x5, select copies         final            -25.0       -207        +50.5      --                           0       --           2026-12-20-top-closure
   rxb_top      run 9c, setup repair after hold        final            +5.3        0           +50.5      --                           0       --           2026-12-20-top-closure
   rxb_top      run 10, core clock gate                final            +8.0        0           +40.0      --                           0       --           2026-12-20-top-closure
   rxb_top      run 11, partitions 40 ps later         final            +9.1        0           +33.0      --                           0       --           2026-12-20-top-closure
   rxb_top      run 12, reset stages, output ECO       final            +15.3       0           +37.2      --                           0       --           2026-12-20-top-closure
   rxb_bank     hold 20 ps over the limit              final            +30.4       0           +16.2      --                           0       --           2026-12-21-top-closure
   rxb_top      run 13, pin holes one pitch            detailed route   --          --          --         --                           838     --           2026-12-21-top-closure
   rxb_top      run 14, pin holes of the pin           detailed route   --          --          --         --                           23,147  --           2026-12-21-top-closure
   rxb_top      run 15, spacing holes, guard bands     detailed route   --          --          --         --                           6,211   --           2026-12-21-top-closure
   rxb_top      run 16, wide holes, route estimate     final            -37.6       -1,465      +26.0      --                           0       --           2026-12-21-top-closure
   rxb_top      run 17, partitions on the top's mean   final            -2.2        -5.6        +11.7      --                           0       --           2026-12-21-top-closure
   rxb_top      run 18, header pins moved              detailed route   --          --          --         north end                    31,058  --           2026-12-21-top-closure
   rxb_top      run 19, new grid, port margin          final            -13.2       -37.3       +25.8      --                           0       --           2026-12-21-top-grid
   rxb_top      run 20, chains end at scan_out         final            -6.2        -24.5       +37.0      --                           0       --           2026-12-21-top-closure
   rxb_top      run 21, slew repair after repairs      hold stage       --          --          --         --                           6,194   --           2026-12-21-top-closure
   rxb_top      run 22, stronger slow-edge buffers     final            -11.2       -39.6       +24.4      --                           0       --           2026-12-21-top-slew
   rxb_top      run 23, VC entries beside pins         final            -43.5       -5,099      -4.5       --                           --      --           2026-12-21-flat-reference
   rxb_top      run 24, tree balance at both corners   final            -5.4        -25.7       +43.7      --                           0       --           2026-12-22-clock-balance
   rxb_top      run 25, as 24 with pins aimed          detailed route   --          --          --         6% of die over 115%          525     --           2026-12-22-clock-balance
   rxb_top      run 26, as 24 with gates x2 to x4      final            -13.2       -173.4      +28.2      --                           0       --           2026-12-22-clock-balance
   rxb_top      run 27, routed balance and trim        final            -11.1       -39.3       +24.6      --                           0       --           2026-12-22-clock-balance
   rxb_top      run 28, mended RTL                     output ECO       --          --          --         1,732 (ECO reroute)          11,487  --           2026-12-23-top-relayout
   rxb_top      run 29, slew margin 20%                final            -41.6       -2,449      +28.2      --                           0       --           2026-12-23-top-relayout
   rxb_top      run 30a, timing RTL changes            global route     -247.6      -40,208     --         330,650 (repair reroute)     --      --           2026-12-23-timing-relayout
   rxb_top      run 30b, repair skips buffering        hold stage       --          --          --         75,945 (repair reroute)      391     --           2026-12-23-timing-relayout
   rxb_top      run 30c, hold repair too               final            -42.2       -1,255      +18.0      --                           0       --           2026-12-23-timing-relayout
   rxb_top      run 30d, nets halved once              final            -42.4       -1,259      +18.0      --                           0       --           2026-12-23-timing-relayout
   rxb_top      run 30e, two more slew passes          final            -42.4       -1,266      +18.0      --                           0       --           2026-12-23-timing-relayout
   rxb_top      run 30f, halving rounds                final            -42.4       -1,266      +18.0      --                           0       --           2026-12-23-timing-relayout
   rxb_top      run 31a, ports timed in synthesis      final            -23.5       -274        +28.2      --                           0       --           2026-12-23-port-synthesis
   rxb_top      run 31b, sizing-only setup stage       final            -23.5       -274        +28.2      --                           0       --           2026-12-23-port-synthesis
   rxb_top      run 31c, spare hold buffers out        final            -23.5       -191        +28.2      --                           0       --           2026-12-23-port-synthesis
   ===========  =====================================  ===============  ==========  ==========  =========  ===========================  ======  ===========  ==================================

Top area is the top's own cells; partition area is the standard cells of one partition. Release 1.0 is run
20's flow (commit ``a7267db``), rebuilt from an empty build folder with the same figures; its sign-off is in
2026-12-21-release. The whole run of commit ``474bf55`` rebuilt run 22's layout from an empty build folder,
with its sign-off in 2026-12-21-whole-signoff. The whole runs of commits ``3a155aa``, ``e973e0b`` and ``45a83f2``
rebuilt run 27's layout, each from an empty build folder with the same final DEF and figures, with their
sign-off in 2026-12-22-whole-signoff. The constraint check of flat timing is in 2026-12-22-flat-gaps. CI's
equivalence proof of the placed partition netlist is in 2026-12-23-ci-equivalence. Run 31c's layouts were
rebuilt from an empty build folder on commit ``23f0cdf`` with the same final DEFs, and signed off at both
levels, in 2026-12-23-clean-signoff.
