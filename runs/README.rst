.. ============================================================================
.. runs/README.rst : table of implementation runs
.. ============================================================================

Canary-TSA implementation runs
==============================

Every run that decided something is listed below, newest last. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns of setup
uncertainty, and hold at the fast corner. Placed figures use ideal clocks and
placement parasitics. The record of each run is in the file named in the
first column.

======================================  ============  ========  ========  ======  ========  ===  ===============
Record                                  Stage         WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Cell area (um2)
======================================  ============  ========  ========  ======  ========  ===  ===============
``01_tsa_ingress_trial.rst``            placed        -0.055    -0.433    ideal   n/a       n/a  417,972
``01_tsa_ingress_trial.rst``            clock tree    -0.642    -27.35    +0.049  n/a       n/a  n/a
``01_tsa_ingress_trial.rst``            routed        -0.899    -27.42    -0.032  0         0    n/a
``02_canary_tsa_trial.rst``             placed        -0.492    -0.801    ideal   n/a       n/a  428,209
``03_tsa_ingress_signoff1.rst``         sign-off      -1.638    -56.49    -0.007  n/a       n/a  n/a
``04_tsa_ingress_closure.rst``          placed        -0.086    -0.233    ideal   n/a       n/a  419,934
``04_tsa_ingress_closure.rst``          routed        +0.316    0         +0.008  0         0    n/a
``05_canary_tsa_route_trial.rst``       placed        -0.035    -0.115    ideal   n/a       n/a  414,454
``05_canary_tsa_route_trial.rst``       global route  n/a       n/a       n/a     stopped   n/a  n/a
``06_tsa_ingress_signoff2.rst``         sign-off      +0.316    0         +0.008  n/a       0    507,870
``07_tsa_ingress_eco.rst``              ECO           +0.321    0         +0.007  0         0    n/a
``05_canary_tsa_route_trial.rst``       placed (a)    -0.035    -0.115    ideal   n/a       n/a  n/a
``08_canary_tsa_groute.rst``            global route  -7.80     -417      -0.81   17,210    n/a  n/a
``09_tsa_ingress_signoff_pass.rst``     sign-off      +0.321    0         +0.007  0         0    507,970
``10_canary_tsa_first_signoff.rst``     placed        +0.953    0         ideal   n/a       n/a  n/a
``10_canary_tsa_first_signoff.rst``     global route  +0.200    0         -0.564  0         n/a  n/a
``10_canary_tsa_first_signoff.rst``     sign-off      +0.625    0         +0.039  0         0    517,100
``11_canary_tsa_channel_eviction.rst``  global route  n/a       n/a       n/a     29,218    n/a  n/a
``12_canary_tsa_clock_layers.rst``      global route  +0.193    0         -0.060  0         n/a  n/a
``12_canary_tsa_clock_layers.rst``      sign-off      +0.698    0         +0.017  0         0    509,855
``13_canary_tsa_eco_margins.rst``       sign-off      +0.741    0         -0.019  0         0    510,610
``13_canary_tsa_eco_margins.rst``       ECO (run 14)  +0.659    0         -0.025  0         0    n/a
``15_canary_tsa_touchup.rst``           sign-off      +0.741    0         +0.022  0         0    510,628
``16_canary_tsa_clock_trunks.rst``      global route  +0.136    0         +0.053  0         n/a  n/a
``16_canary_tsa_clock_trunks.rst``      sign-off (b)  +0.952    0         +0.034  0         n/a  n/a
``17_release_signoff.rst``              global route  +0.138    0         -0.011  0         n/a  n/a
``17_release_signoff.rst``              sign-off      +0.818    0         +0.013  0         0    504,948
``17_release_signoff.rst`` (c)          sign-off      +0.321    0         +0.007  0         0    507,967
``18_release_touchup.rst``              sign-off      +0.818    0         +0.013  0         0    506,816
``20_partition_eco_hold.rst``           ECO (d)       +0.303    0         +0.046  0         0    n/a
``21_partition_clock_slew.rst`` (d)     sign-off      +0.303    0         +0.046  0         0    481,140
``21_partition_clock_slew.rst``         sign-off      +0.769    0         +0.050  0         0    482,680
``22_release_candidate.rst`` (d)        sign-off      +0.257    0         +0.051  0         0    481,108
``22_release_candidate.rst``            global route  +0.501    0         -0.019  0         n/a  n/a
``22_release_candidate.rst``            sign-off      +0.918    0         +0.009  0         0    485,850
``23_release_1_1.rst`` (d)              sign-off      +0.257    0         +0.051  0         0    481,108
``23_release_1_1.rst``                  sign-off      +0.918    0         +0.051  0         0    485,916
``24_hand_off_hardening.rst`` (d)       clock tree    +0.102    0         +0.049  n/a       n/a  n/a
``24_hand_off_hardening.rst`` (d)       sign-off (e)  +0.389    0         +0.049  0         0    484,111
``24_hand_off_hardening.rst``           global route  +0.383    0         +0.005  0         n/a  n/a
``24_hand_off_hardening.rst``           sign-off (e)  +0.960    0         +0.048  0         0    477,389
``25_partition_hold_minimum.rst`` (d)   route (f)     -0.023    -0.023    -0.047  n/a       n/a  n/a
``25_partition_hold_minimum.rst`` (d)   sign-off (g)  +0.259    0         +0.022  0         n/a  n/a
``26_release_candidate.rst`` (d)        route         +0.389    0         -0.028  0         0    n/a
``26_release_candidate.rst`` (d)        sign-off      +0.390    0         +0.049  0         0    484,125
``26_release_candidate.rst``            global route  +0.383    0         +0.005  0         n/a  n/a
``26_release_candidate.rst``            sign-off      +0.931    0         +0.048  0         0    478,000
``27_release_1_2.rst`` (d)              sign-off      +0.390    0         +0.049  0         0    484,125
``27_release_1_2.rst``                  touch-up      +0.907    0         +0.043  n/a       0    n/a
``27_release_1_2.rst``                  sign-off      +0.907    0         +0.043  0         0    483,276
``28_partition_area.rst`` (d)           sign-off      +0.134    0         +0.044  0         0    512,170
``29_release_candidate.rst`` (d)        sign-off      +0.468    0         +0.048  0         0    496,358
``29_release_candidate.rst``            sign-off      +0.849    0         +0.023  0         0    485,047
``30_release_candidate.rst`` (d)        sign-off      +0.489    0         +0.019  0         0    497,240
``30_release_candidate.rst``            sign-off      +0.774    0         +0.011  0         0    484,510
``30_release_candidate.rst`` (h)        touch-up      +0.923    0         +0.009  n/a       n/a  n/a
``31_release_1_3.rst`` (d)              sign-off      +0.489    0         +0.019  0         0    497,240
``31_release_1_3.rst``                  sign-off      +0.901    0         +0.010  0         0    484,510
``32_partition_checkers.rst`` (d)       clock tree    -0.833    -34.84    +0.046  n/a       n/a  n/a
``32_partition_checkers.rst`` (d)       clock tree    +0.011    0         +0.050  n/a       n/a  n/a
``32_partition_checkers.rst`` (d)       global route  -0.055    -0.061    +0.053  0         n/a  n/a
``32_partition_checkers.rst`` (d)       routed        +0.514    0         +0.007  0         n/a  n/a
``33_release_candidate.rst`` (d)        sign-off      +0.513    0         +0.010  0         0    503,882
``34_release_candidate_pads.rst`` (d)   clock tree    +0.026    0         +0.050  n/a       n/a  n/a
``34_release_candidate_pads.rst`` (i)   clock tree    +0.072    0         +0.052  n/a       n/a  n/a
``35_release_candidate.rst`` (d)        clock tree    -0.022    -0.022    +0.048  n/a       n/a  n/a
``35_release_candidate.rst`` (d)        touch-up      +0.240    0         +0.048  n/a       0    n/a
``36_release_candidate.rst`` (d)        clock tree    +0.083    0         +0.048  n/a       n/a  n/a
``36_release_candidate.rst`` (d)        touch-up      +0.117    0         +0.042  n/a       0    n/a
``37_release_candidate.rst`` (d)        clock tree    -0.013    -0.013    +0.049  n/a       n/a  n/a
``37_release_candidate.rst`` (d)        sign-off      +0.380    0         +0.048  0         0    507,052
``38_release_1_4.rst`` (d)              sign-off      +0.380    0         +0.048  0         0    507,052
``38_release_1_4.rst``                  touch-up      +0.502    0         +0.029  n/a       0    n/a
``38_release_1_4.rst``                  sign-off      +0.502    0         +0.029  0         0    485,305
``39_release_1_5.rst`` (d)              sign-off      +0.379    0         +0.048  0         0    507,096
``39_release_1_5.rst``                  touch-up      +0.344    0         +0.029  n/a       0    n/a
``39_release_1_5.rst``                  sign-off      +0.344    0         +0.029  0         0    486,012
======================================  ============  ========  ========  ======  ========  ===  ===============

(a) The top placed again with the committed flow of commit 44e38c4, which
repeats the settings of run 05, and gave the same figures.

(b) Only the checks ``clocks``, ``slack``, ``electrical`` and ``parasitics``.

(c) The partition of run 17, byte-identical to run 09.

(d) The partition. Run 19 judged clock tree sizes at the clock tree stage
only, by power, and has no row.

(e) Not signed off: the partition fails one electrical item, and the top
fails ``levels`` through it (run record 24).

(f) Trial A, every partition hold minimum at -0.10 ns: the extracted route
stage; the ECO stopped (run record 25).

(g) Trial B, per-bus minimums: only the checks ``sdc``, ``constrained``,
``slack``, ``clocks`` (failed: clock slew of a spare flop leaf) and
``electrical``.

(h) Only the checks ``electrical`` and ``slack``, on the touch-up of commit
1ab403b rerun by hand on run 30's ECO database of the top.

(i) The partition's clock tree stage with the rule of commit 8161352, rerun
in a scratch folder on the placement of run 34's second start.
