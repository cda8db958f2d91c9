f6c6264df62a0cc9eaf42787cced0dd9f7e03712d6dede8faef72da3ac9b826c  build/final/ds_mapper.def
