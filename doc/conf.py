project = "Johnstone-Dir"
master_doc = "index"
exclude_patterns = ["_build"]
