a7fd5a1c76779242ea665668dd2d5baae7f20859e069befdc6376c2e6e7c6137  build/final/ds_mapper.def
