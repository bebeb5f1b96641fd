Run r15: make signoff from a clean checkout, release 1.3
=======================================================

Run r15 is ``make signoff THREADS=8`` (flow at its default of six threads), run once as one command in a fresh clone of commit ``53d4612``
whose ``build/`` was an empty folder under ``/var/cache``, on a machine that had just been replaced. It started at 15:51:14 UTC.
The clone was not changed while it ran. Run r14, the earlier clean checkout of the same sources, had lost its ``--release`` result with the old machine.

Flow
----

Stage databases were written at these times (UTC): floorplan 15:55, placement 16:08, clock trees 16:23, global route 16:38, detailed route 17:33,
ECO clock pass 17:37, ECO repair pass 18:08, final database, GDS and extraction 18:09 to 18:10. The stages took longer than in run r13 on the old machine
(detailed route 55 minutes against 23). The tree stage's and global route's reports give the same figures as run r13's
(after global route: setup +16.1 ps slow, hold +15.1 ps fast, 103,879 cells).
The layout picture written from the final database with ``flow/report_final.tcl`` is byte-identical to the committed ``runs/final_small.png`` (run r13).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (make signoff, 18:10 to 18:52)
   figures: ... cell_area_um2=12620 wire_length_um=4.7456e+05 power_mw=48.896 setup_slack_ns=0.053674 hold_slack_ns=0.007891 ...

The ``record`` check passed on all 19 rows, and every recorded figure equals run r13's.
``signoff run signoff/varazze_awg.toml --release -j 4``, from a copy of the clone's files on the same build folder (so that it could not touch the clone),
ran from 18:12 to 19:21 beside the rest of ``make signoff`` and printed ``SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
with ``"release": true`` and nothing in ``not_run`` (signoff 1.6d).

Own checks, worst paths and hand-off views
------------------------------------------

``own checks: all passed``: the floorplan check (``placement blockage covers the keep-out: 50.760 um side, west face x = 192.024 um, north face y = 50.760 um
(square 50.580 um, west face 192.204 um)``, no cell, row, rail or strap inside on M1 to M7, utilization 53.4%), skew at most 46.5 ps (``dac_clk``) and 46.7 ps (``adc_clk``),
insertion at most 298.7 ps (``dac_clk``) and 344.5 ps (``adc_clk`` in shift, SS), the DAC output registers within 19.9 ps, worst leaf 53.7 ps and tree net 74.4 ps,
the scan shift through the 16 chains (10 of 514, 4 of 474, 1 of 475 and 1 of 638 flip-flops), the clock-controller simulation at four phases and the four-state run.
The bad inputs of the floorplan and clock checks were each turned down.

The worst paths are those of run r14: setup +53.674 ps at SS in func and capture (``u_dac.u_band0.u_sincos.cosine_q[4]`` into the rotator), hold +7.891 ps at FF in every mode;
the worst-path script turned down its bad inputs. An excerpt of its report (``make worst-paths``), the worst path of each side per mode and corner, in ps:

.. code-block:: text

   mode     corner      setup       hold
   func     SS         53.674     36.725
   shift    SS        405.570     20.964
   capture  SS         53.674     36.725
   func     FF        453.735      7.891
   shift    FF        693.258      7.891
   capture  FF        453.735      7.891

   func SS      setup    1      53.7    867.7     15.8      8.8     19       2 cell     dac_clk      u_dac.u_band0.u_sincos.cosine_q[4]$_DFF_P_ -> u_dac.u_band0.u_rotator.u_i_cos.pair_sum[1][16]$_DFF_P_/D
   func SS      hold     1      36.7     60.5      0.2      4.7      0       0 cell     dac_clk      u_dac.u_band0.u_fir_q.tap[0].pair.u_multiplier.pair_sum[3][2]$_DFF_P_ -> u_dac.u_band0.u_fir_q.tap[0].pair.u_multiplier.pair_sum[1][9]$_DFF_P_/SI
   shift SS     setup    1     405.6    512.8     26.6      0.1      6       0 cell     dac_clk      u_occ_dac.count[0]$_SDFFE_PN0P_ -> u_occ_dac.functional_stopped$_DFF_P_/D
   shift SS     hold     1      21.0     35.9     44.5     43.9      1       1 wire     scan_clk     scan_in[0] -> u_dac.u_band0.u_rotator.u_q_sin.pair_sum[1][8]$_DFF_P_/SI
   capture SS   setup    1      53.7    867.7     15.8      8.8     19       2 cell     dac_clk      u_dac.u_band0.u_sincos.cosine_q[4]$_DFF_P_ -> u_dac.u_band0.u_rotator.u_i_cos.pair_sum[1][16]$_DFF_P_/D
   capture SS   hold     1      36.7     60.5      0.2      4.7      0       0 cell     dac_clk      u_dac.u_band0.u_fir_q.tap[0].pair.u_multiplier.pair_sum[3][2]$_DFF_P_ -> u_dac.u_band0.u_fir_q.tap[0].pair.u_multiplier.pair_sum[1][9]$_DFF_P_/SI
   func FF      setup    1     453.7    430.4     61.2     12.2     23       2 cell     dac_clk      u_dac.u_band1.u_sincos.sine_q[14]$_DFF_P_ -> u_dac.u_band1.u_rotator.u_q_sin.pair_sum[3][18]$_DFF_P_/D
   func FF      hold     1       7.9     75.3      4.8     12.2      2       1 cell     adc_clk      u_adc.u_capture.mem0_ce$_SDFF_PP0_ -> u_cap_ram0.u_mem/ce_in
   shift FF     setup    1     693.3    243.1     26.5      0.1      6       0 cell     dac_clk      u_occ_dac.count[0]$_SDFFE_PN0P_ -> u_occ_dac.functional_stopped$_DFF_P_/D
   shift FF     hold     1       7.9     75.3      4.8     12.2      2       1 cell     scan_clk     u_adc.u_capture.mem0_ce$_SDFF_PP0_ -> u_cap_ram0.u_mem/ce_in
   capture FF   setup    1     453.7    430.4     61.2     12.2     23       2 cell     dac_clk      u_dac.u_band1.u_sincos.sine_q[14]$_DFF_P_ -> u_dac.u_band1.u_rotator.u_q_sin.pair_sum[3][18]$_DFF_P_/D
   capture FF   hold     1       7.9     75.3      4.8     12.2      2       1 cell     adc_clk      u_adc.u_capture.mem0_ce$_SDFF_PP0_ -> u_cap_ram0.u_mem/ce_in

The hand-off views were written and every check passed (``timing views: every check passed``, every physical, timing, scan and
IR bad case turned down). The Liberty models read at most 0.226 ps optimistic against flat timing at any port (integration notes, Hand-off views).

.. code-block:: text

   make signoff: every part passed

The run ended at 19:50:28 UTC, after 3 h 59 min (14,354 s), with the ``--release`` run beside it for 70 minutes.

Not checked
-----------

The databases of runs r13, r14 and r15 were compared through the recorded figures, the tree and global-route reports and the layout picture, not as databases or DEF files
(run r13's DEF was lost with the old machine). No run of release 1.3 at another flow thread count was made.
