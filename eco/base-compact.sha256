d3b20eaecef98d5533092e919a945b443dd5ae6247b56e98a6119d62b8513bbb  build/grade_compact/bfe_top/pnr/final.def
