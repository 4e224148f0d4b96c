# SIGN-OFF BY LEVEL
LEVELS := wsu_lane kakisa_wsu
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: function-lane function-top signoff-lane signoff-top signoff

function-lane:
	signoff run signoff/wsu_lane.toml --only $(FUNCTION_CHECKS)

function-top:
	signoff run signoff/kakisa_wsu.toml --only $(FUNCTION_CHECKS)

signoff-lane:
	signoff run signoff/wsu_lane.toml

signoff-top:
	signoff run signoff/kakisa_wsu.toml

signoff: signoff-lane signoff-top
