include = ["signoff/ccu_top.limits.toml", "signoff/ccu_top.flow.toml"]
design = "design.json"
# The top holds eight partitions and a 400 MB GDS; every tool gets three times its time.
patience = 3

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]
