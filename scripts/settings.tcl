# Flow settings read from flow/config.mk

proc read_settings { path } {
  global settings
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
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
