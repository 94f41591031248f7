# Flow variants (results folders) of the partition layouts that their own whole sign-off runs judge. The top is
# built on exactly these: flow/dir_top/partitions.mk reads this file for the flow, and signoff/dir_top.toml
# includes it.
[vars]
bank_variant = "vt"
tracker_variant = "eco"
