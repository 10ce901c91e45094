# Engine hierarchy

# Keep every engine a module of its own, so flattening merges nothing across
# engines. The frontend names each instance's module rdo_engine$<path>.
setattr -mod -set keep_hierarchy 1 rdo_engine*
select -list-mod A:keep_hierarchy
