# Drop the partial metal areas of every pin, which a pin with a wire on its own layer needs
/^    ANTENNAPARTIALMETALAREA /d
