# Unit hierarchy

# Keep the dispatcher, the collector, the AXI block and the column merges
# as modules of their own
setattr -mod -set keep_hierarchy 1 rdo_dispatch* rdo_collect* rdo_axi_regs* rdo_source_merge*
select -list-mod A:keep_hierarchy
