33af48126182eef2a76df021cb955be4ac567b50017862f84b92622f39c9589e  build/grade_lp/bfe_top/pnr/final.def
