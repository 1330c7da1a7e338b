# clock trunk nets whose non-default rule the global router set aside for its guides, printed for the log; whether
# each trunk keeps its rule and its routed width is judged by check_clock_trunks and the own check trunk_width. The
# stage no longer stops on the message: the rule stays on the net (check_clock_trunks), and the routed width is what the
# design review asks for
trunk_rule_notes = grep -m 10 "GRT-0273" $(1) || true
