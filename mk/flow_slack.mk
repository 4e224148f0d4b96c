# FLOW SLACK AGAINST THE PENDING LIST
.PHONY: flow-slack-lane flow-slack-top

flow-slack-lane:
	python3 scripts/check_flow_slack.py wsu_lane $(BUILD)/wsu_lane/flow/reports

flow-slack-top:
	python3 scripts/check_flow_slack.py kakisa_wsu $(BUILD)/kakisa_wsu/flow/reports
