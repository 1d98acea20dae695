# the patch series of the ECO levels, applied in this order to a copy of the release sources
01_rtl_exclusion.patch
02_model_exclusion.patch
03_bench_exclusion.patch
04_vectors.patch
05_rtl_ring_crossing.patch
06_bench_ring_crossing.patch
