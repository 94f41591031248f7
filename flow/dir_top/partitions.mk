# partition variants from signoff/partitions.toml, for flow/dir_top/config.mk and the Makefile
PARTITIONS_TOML := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../signoff/partitions.toml)
PARTITION_VARIANTS := $(shell python3 -c 'import sys, tomllib; names = tomllib.load(open(sys.argv[1], "rb"))["vars"]; print(names["bank_variant"], names["tracker_variant"], names["top_variant"])' $(PARTITIONS_TOML))
ifneq ($(words $(PARTITION_VARIANTS)),3)
$(error no bank_variant, tracker_variant and top_variant read from $(PARTITIONS_TOML))
endif
PARTITION_VARIANT_dir_bank = $(word 1,$(PARTITION_VARIANTS))
PARTITION_VARIANT_dir_tracker = $(word 2,$(PARTITION_VARIANTS))
TOP_VARIANT = $(word 3,$(PARTITION_VARIANTS))
