a78eda7e162c0221ab8bdef5b84a1912af7df1dca2e67c326e0d19a425b08326  final/6_final.def
