# Flow variants (results folders) of the partition layouts that their own whole sign-off runs judge. The top is
# built on exactly these: flow/dir_top/partitions.mk reads this file for the flow, and signoff/dir_top.toml
# includes it. top_variant is the top's own final variant: vt, its Vt swaps on its ECO layout.
[vars]
bank_variant = "vt"
tracker_variant = "eco"
top_variant = "vt"
