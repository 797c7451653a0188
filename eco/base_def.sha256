1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758  build/flow/6_final.def
