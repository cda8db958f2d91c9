ea7b43a886b042de6e6deaa48a6c373e36450b1d8ab6e76dbd54d4d43c92ea9b  build/final/ds_mapper.def
