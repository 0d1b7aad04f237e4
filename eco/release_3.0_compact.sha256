3fbb63da8ef7b869fbc47b7521b7cc050bf15f9b54ebeb916a4cd26e8fc3ab02  final.def
2661dcac81728099836fa865e1efdbfd63a74cb8e3aaedf92f54a183b5eea402  final.odb
