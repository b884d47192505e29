# LAYOUT TOOL SETTINGS
# Estimates follow the kit's extraction rules, in place of fixed values per unit length. With the
# latter the clock arrivals at the top read about 120 ps late against extraction, and 50 ps apart
# from one register to another, which no balance on estimates can close.
set_extraction_rules_file -flow $kit_dir/rcx_patterns.rules

# The tool cures nets into and over hardened blocks against noise from their neighbours even
# without its sign-off aim. No limit of the sign-off asks for that, and at the top it added about
# 14,000 buffers in global route, so it is turned off.
set_signoff_parts -noise_cures 0
