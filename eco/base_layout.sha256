c92cdbe8bf73755d31090b5e197436084cfa758df8b0a4fc94f71eec847541fe  build/final/ds_mapper.def
