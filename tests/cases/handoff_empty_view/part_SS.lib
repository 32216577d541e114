library (part_SS) {
}
