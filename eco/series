# release 1.2: the patch series, applied in this order to a copy of the release sources
01_rtl_exclusion.patch
02_model_exclusion.patch
03_bench_exclusion.patch
04_vectors.patch
