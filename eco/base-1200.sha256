b481e75992996725d42ee9cac256b1b90f0405c6b3f1713469c6aae09e6a98fb  build/grade_1200/bfe_top/pnr/final.def
