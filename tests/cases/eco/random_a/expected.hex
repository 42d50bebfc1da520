001b01010000343f
001b010300004818
001b010600004c44
001b0107000065ee
001b020000000885
001b02050000118d
001b0206000004ae
001b030000000732
001b03010000746b
000601040000355b
00060105000067c3
001c000500003783
