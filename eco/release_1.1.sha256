03d92377ec8afc0d227335133942184fefec9a145600ecc1a636aed87b1ae769  build/barataria_dmc/final.odb
f1bf2565313380a07cce7d1b45a5afcbd34dd40a0e617ab6ce7589d79f789572  build/barataria_dmc/final.def
