8d21658be3e3c39eb06b8e61ca0b0b5ee4f7d96cdeda22e5dcce0f08cc8aba58  build/flow/6_final.def
