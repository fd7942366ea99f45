5b82508e09d1f848fe63413b3cdb13db16c0de0e0055f446c3b444ec082eb024  build/base/synth/tfm_engine.v
1ed924db8a7f6b77615fdaf795b4318ca3abfedd32998aafb3f50ad78f42f1b9  build/base/final/tfm_engine.def
a738c8ec9b293e1735d9dae1b2d3b6605c5d426232820d6138de8818af2ef0c3  build/base/final/tfm_engine.v
