0a633d0ec15397d704c7e4ad3dac737e1d3399fb5d2293cd892d76c2dacd4d54  rtl/knn_clock_gate.sv
d601dc075752d26e8b32309f6821286ac7b1a70229db6f5a74e6cf6b9db22271  rtl/knn_input.sv
9f3e5d4da0b40f6b5c440a79d598097c723b9107abb7f0b48134deb88b43de63  rtl/knn_lane.sv
59ef46b0a76398f76dab886077d365d1845d015680b432383d0bdb58b7778d10  rtl/knn_merge.sv
2e7dab4c59c4676faf5e5972dc0d913e6e0e950e1a9be8ddba5658817c8bbeef  rtl/knn_regport.sv
7ac6aad402fca1386e20788cbe478db2cba862100e1013bb13718653a3c9c30b  rtl/knn_reset_sync.sv
44d69f3c506ffacdf39abf73538d505f7e75ae3a26108a4eb036c8e4cc238f99  rtl/knn_revision.sv
6e80affeb1f24a90cc1f9e7df9167751277c82b5ead36da054fc45d191c3f507  rtl/knn_scorer.sv
fd2e4c59f2e4287707e326f218e265395f1a094780c95d24ae7106983fbbec50  rtl/knn_sorter.sv
4c44d208a43a519ba2a7b9c2c0af9581a005f9fc60ceb2891c00f4769a9b2da5  rtl/knn_sram.sv
d18aab50274184b3a01a5fc92a977405340e81b25a5cde779ecd73123f01fab2  rtl/knn_threshold.sv
1cc48d308528038c8758c1e57cffdd1be904dcc8fad1fd799a447b454061eb17  tb/knn_scorer_tb.sv
51c4fb98ec7b5b4789c330dd9c17314cb48cd92be6bcbcc017c3a7295b08559c  tb/knn_tb_pkg.sv
