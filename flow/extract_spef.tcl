# Parasitics of a routed database, extracted with the kit's rules, for the
# clock check where no sign-off run has written them.

read_db $::env(CHECK_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
