403f620b4966b923e595fe229ff3b2160740087899865cdc8a9d38dca8b4c27e  build/flow/6_final.def
