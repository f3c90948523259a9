6727a8e8ae02679a8fd877e7ac9eab738a8573292bafad5ed2c9d686a094b663  final/6_final.def
