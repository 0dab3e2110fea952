# Pin-access padding of the manufacturability rules
source $::env(MANUFACTURING_RULES)

set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getName] in $::rule_padding_masters} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters \
    -left $::rule_padding_sites -right $::rule_padding_sites
