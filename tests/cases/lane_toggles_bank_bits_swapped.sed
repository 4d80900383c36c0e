# WRITE-DATA BITS SWAPPED AT A BANK

# Bits 63 and 62 of the write data of bank 0 trade nets, so the macro no longer sees what the RTL writes.
/fakeram_256x64 \\g_bank\[0\]\.u_bank\.u_ram /,/;/{
/\.wd_in({/{
N
s/\.wd_in({\([^,]*\),\n\( *\)\([^,]*\),/.wd_in({\3,\n\2\1,/
}
}
