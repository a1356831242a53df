source flow/settings/common.tcl
puts [join [concat $libs([lindex $argv 0]) $macro_libs] "\n"]
