10c713a6931f1dd63e0b1d4351fa3e79527d9203c930d1e648066bf385df8e03  final.def
9a2dec2b21acd682290ce614118e3233b879156ee1b50ca6fb30c1a0788859a2  final.odb
