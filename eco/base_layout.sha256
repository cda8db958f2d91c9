aa22ef3be9659ba9a31675a6c775ec2dbdf2c8392295d86cbe5380ec030973cd  build/final/ds_mapper.def
