# Sign-off configuration of the itd block

# Each engine grade has a file of its own with its design and build: itd_e4.toml for the
# default four engines, itd_e3.toml for -D grade=e3 -D tag=-e3. itd_common.toml holds
# what they share.
include = ["signoff/itd.limits.toml", "signoff/itd_common.toml", "signoff/itd_$grade.toml"]
name = "itd$tag"
patience = 3

[vars]
grade = "e4"
tag = ""
