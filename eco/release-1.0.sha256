8a38da5f7415b743095a145c6be140d21a7fdb511abec2c8ec9c6b304015ac55  final.def
cbf0191afc18740e82884895e690d045eccd18ad311d8733c7f3c19e40688937  final.v
