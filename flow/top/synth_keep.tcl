# Unit hierarchy

# Keep the dispatcher, the collector and the AXI block as modules of their own
setattr -mod -set keep_hierarchy 1 rdo_dispatch* rdo_collect* rdo_axi_regs*
select -list-mod A:keep_hierarchy
