run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
01,2026-12-21,d36b895,synthesis,,,,,,6718,01_first_synthesis.rst
02,2026-12-21,9a61c3d,detail placement,24.4,0,,,,7702,02_first_placement.rst
03,2026-12-21,9a61c3d,bench and mutants,,,,,,,03_bench_mutants_coverage.rst
04,2026-12-21,b93c42e,signoff,31.4,0,5.5,0,0,8038,04_first_signoff.rst
05,2026-12-21,ecb6e57,signoff,39.2,0,10.0,0,0,7938,05_closure_signoff.rst
06,2026-12-21,d4a24ce,eco signoff,39.2,0,10.0,0,0,8018,06_eco_signoff.rst
07,2026-12-21,62a32c0,clean rebuild and both sign-offs,39.2,0,10.0,0,0,7938,07_clean_rebuild.rst
08,2026-12-22,981c3fd,mutant proofs,,,,,,,08_mutant_proofs.rst
09,2026-12-22,e30ca8d,clean rebuild and release runs,37.4,0,5.0,0,0,7969,09_release_1_0.rst
10,2026-12-22,dc298c2,clean rebuild and release runs,41.0,0,7.2,0,0,7818,10_release_1_1.rst
11,2026-12-22,558f619,clean rebuild and release runs,41.6,0,8.6,0,0,7856,11_release_1_2.rst
12,2026-12-23,0ead206,measurements on the release 1.2 build,,,,,,,12_release_1_2_measurements.rst
13,2026-12-23,9de2a9f,clean rebuild and release runs,41.6,0,8.6,0,0,7856,13_release_1_2_1.rst
14,2026-12-23,260aad1,grade at 833 ps: trial and first full layout,38.9,0,4.3,2,0,7998,14_fast_trial_and_layout.rst
15,2026-12-23,821750e,clean rebuild of release 1.3 (four levels),38.9,0,4.3,2,0,7998,15_release_1_3_build.rst
16,2026-12-23,7e97152,grade models and global route measured; CI in four groups,38.9,0,4.3,0,0,7998,16_grade_models_and_route.rst
17,2026-12-23,76d1e89,derivative at slice width 4: trial and first full layout,38.5,0,10.4,0,0,11140,17_wide_trial_and_layout.rst
18,2026-12-23,56e4702,release 1.3.1: hand-off notes; layouts rebuilt with release 1.3's digests,38.9,0,4.3,0,0,7998,18_release_1_3_1.rst
19,2026-12-23,9a2d8d8,release 1.4: clean build and release runs of five levels (slack worst over levels; area the derivative's),38.5,0,4.3,0,0,11140,19_release_1_4.rst
20,2026-12-24,e844dd5,ring reset wait mended; five levels laid out anew and signed off one by one (slack worst over levels; area the derivative's),39.1,0,1.1,0,0,11000,20_ring_reset_wait_relayout.rst
21,2026-12-24,815e87c,strong gates for SRAM clock hangs without delay cells and a second global route where the update overflows; clean build and make signoff of five levels (slack worst over levels; area the derivative's),33.4,0,8.3,0,0,11059,21_sram_clock_strong_gates.rst
22,2026-12-24,85a7a25,hand-off views of run 21 written and checked again; the model comparison allows the clock gates' functional-only fall arc (no layout),,,,,,,22_views_gate_arc.rst
