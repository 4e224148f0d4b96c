# COVERAGE BY LEVEL
.PHONY: coverage-lane coverage-top

coverage-lane:
	signoff run signoff/wsu_lane.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/wsu_lane.coverage

coverage-top:
	signoff run signoff/kakisa_wsu.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/kakisa_wsu.coverage
