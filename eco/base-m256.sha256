88944d311a486b15cfa1385dd9d6dca03dae4817b6a673c1af2dbd95c1ac4514  build/grade_m256/bfe_top/pnr/final.def
