# The router's own commands that only the top level's layout scripts in flow/top/ call, kept apart from the
# partitions' hooks so that the partitions' layouts do not depend on them.

# wire estimates that foretell extraction by the given rules, in place of the layers' resistance and capacitance
proc estimate_as_extracted {rules} {
    set_extraction_rules_file $rules
}
