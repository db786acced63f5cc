# Flow settings read from flow/config.mk

# A grade's settings include the base file by name, in the same folder, and override it line by line.
proc read_settings { path } {
  global settings
  set settings [dict create]
  read_settings_file $path
}

proc read_settings_file { path } {
  global settings
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included] } {
      read_settings_file [file join [file dirname $path] $included]
    } elseif { [regexp {^\s*include\s} $line] } {
      utl::error CHK 2 "Unknown include in $path: $line"
    } elseif { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name [string map {$$ $} $value]
    }
  }
  close $file
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    utl::error CHK 1 "Setting $name is missing from the flow configuration."
  }
  return [dict get $settings $name]
}
