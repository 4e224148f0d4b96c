# FLOW SLACK AGAINST THE PENDING LIST
.PHONY: flow-slack-lane flow-slack-top

flow-slack-lane:
	python3 scripts/check_flow_slack.py wsu_lane $(BUILD)/wsu_lane/flow/reports

flow-slack-top:
	python3 scripts/check_flow_slack.py kakisa_wsu $(BUILD)/kakisa_wsu/flow/reports

# A hold miss on two endpoints of a stage report. The rows that name both, one by one or by a pattern with
# '*', with the worst figure, must pass; the rows that leave one endpoint out, give a better figure, or name
# neither must fail.
.PHONY: check-flow-slack-case
check-flow-slack-case:
	for row in listed family; do \
	  python3 scripts/check_flow_slack.py case tests/cases/flow_slack --pending tests/cases/flow_slack/pending_$$row || exit 1; \
	done
	for row in unnamed narrow_family better bare; do \
	  if python3 scripts/check_flow_slack.py case tests/cases/flow_slack --pending tests/cases/flow_slack/pending_$$row; then \
	    echo "check-flow-slack-case: the $$row row passed"; exit 1; \
	  fi; \
	done
