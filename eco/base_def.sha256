a5838e60afe795aed8cfdd0e8d89d963d12cbe8e3b74d80fd5c4c4a050ebc13f  build/flow/6_final.def
