# Bad setting for check-floorplan-bad: a ceiling of 60% on the top's
# routed utilization, which the layout must exceed
set ceilings(albertite_trg) 0.60
