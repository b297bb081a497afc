0d0e442700c7049aba5fc18dccf8146dfeaa39be7f4cb49ea101328719a0f81f  build/bfe_top_metal/pnr/final.def
