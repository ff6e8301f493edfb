# Detailed routing takes hours where global routing leaves timing far from met, so the stage
# stops here unless the worst setup slack is within the floor.
set slack [worst_slack -max]
if {$slack < -$::env(LOVAT_ROUTE_SLACK_FLOOR)} {
    error "global route: worst setup slack [format %.1f $slack] ps is below the floor of -$::env(LOVAT_ROUTE_SLACK_FLOOR) ps for detailed routing"
}
