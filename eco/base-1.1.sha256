3ca8c5fc9deb717162f3d31ad88b8547c7c0cd7b39459b570cad6957aeaac032  build/bfe_top_eco/pnr/final.def
