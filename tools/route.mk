# ROUTE SUMMARY
# $(call route-summary,BUILD): the SRAM clock offsets, the global route's
# overflow and antennas, the router's violations and the final slack.
define route-summary
{ grep -A12 "^SRAM clock pins" $(1)/logs/4_1_cts.log | grep -E "SRAM|offset|register clock"; \
  grep -E "GRT-0096|^Total|pin diodes|ANT-000" $(1)/logs/5_1_grt.log; \
  grep -E "DRT-0199|Number of violations" $(1)/logs/5_2_route.log | tail -2; \
  grep -E "^(worst slack|tns|wns)" $(1)/reports/6_finish.rpt; }
endef
