90b89f534e62021b3bd410d450f2b095af49130b42ca9374e9bb8a1b13cbf527  build/final/ds_mapper.def
