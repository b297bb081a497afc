1e10fad0c86c650bc25ad9a987063a32a4b18255fd47203ff4137a78bf4ee3ef  build/bfe_top/pnr/final.def
