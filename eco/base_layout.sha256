5d82190ce7197429baeee65246dd780a4e32423af4877e00853b1148ccedbfa4  build/final/ds_mapper.def
