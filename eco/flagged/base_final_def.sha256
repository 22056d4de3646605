d2e78f44037239c2372895228cd18b48ac013d72504f921e348c415b777fbcfe  final.def of release 1.1 (run 010)
